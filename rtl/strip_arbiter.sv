// Grants the five strip-buffer SRAMs in a fixed priority order: window reads,
// line writes, luma-source reads, raw reads, on-block reads, luma-block reads.
// Grants are decided from the requests of this cycle and every SRAM input is
// registered, so a granted access reaches the macros one cycle later.
module strip_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Window reads, one address for each SRAM
  input  logic         window_valid,
  input  logic [4:0]   window_mask,
  input  logic [49:0]  window_address,
  output logic         window_grant,

  // Line writes
  input  logic         write_valid,
  input  logic [2:0]   write_sram,
  input  logic [9:0]   write_address,
  input  logic [63:0]  write_data,
  output logic         write_grant,

  // Luma-source reads
  input  logic         luma_valid,
  input  logic [2:0]   luma_sram,
  input  logic [9:0]   luma_address,
  output logic         luma_grant,

  // Raw reads
  input  logic         raw_valid,
  input  logic [2:0]   raw_sram,
  input  logic [9:0]   raw_address,
  output logic         raw_grant,

  // Luma-block reads, two lines at once
  input  logic         block_valid,
  input  logic [2:0]   block_sram_a,
  input  logic [9:0]   block_address_a,
  input  logic [2:0]   block_sram_b,
  input  logic [9:0]   block_address_b,
  output logic         block_grant,

  // On-block reads
  input  logic         on_valid,
  input  logic [2:0]   on_sram,
  input  logic [9:0]   on_address,
  output logic         on_grant,

  // SRAM inputs
  output logic [4:0]   sram_enable,
  output logic [4:0]   sram_write,
  output logic [49:0]  sram_address,
  output logic [63:0]  sram_wdata
);

  logic [4:0] write_mask;
  logic [4:0] luma_mask;
  logic [4:0] raw_mask;
  logic [4:0] block_mask;
  logic [4:0] on_mask;
  logic [4:0] taken_window;
  logic [4:0] taken_write;
  logic [4:0] taken_luma;
  logic [4:0] taken_raw;
  logic [4:0] taken_block;
  logic [4:0] taken_on;

  assign write_mask = 5'd1 << write_sram;
  assign luma_mask = 5'd1 << luma_sram;
  assign raw_mask = 5'd1 << raw_sram;
  assign block_mask = (5'd1 << block_sram_a) | (5'd1 << block_sram_b);
  assign on_mask = 5'd1 << on_sram;

  // Priority chain
  assign window_grant = window_valid;
  assign taken_window = window_valid ? window_mask : 5'd0;

  assign write_grant = write_valid & ((write_mask & taken_window) == 5'd0);
  assign taken_write = taken_window | (write_grant ? write_mask : 5'd0);

  assign luma_grant = luma_valid & ((luma_mask & taken_write) == 5'd0);
  assign taken_luma = taken_write | (luma_grant ? luma_mask : 5'd0);

  assign raw_grant = raw_valid & ((raw_mask & taken_luma) == 5'd0);
  assign taken_raw = taken_luma | (raw_grant ? raw_mask : 5'd0);

  // The luma blocks come last because their grant has the least logic behind it.
  assign on_grant = on_valid & ((on_mask & taken_raw) == 5'd0);
  assign taken_on = taken_raw | (on_grant ? on_mask : 5'd0);

  assign block_grant = block_valid & ((block_mask & taken_on) == 5'd0);
  assign taken_block = taken_on | (block_grant ? block_mask : 5'd0);

  // Enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 5'd0;
      sram_write <= 5'd0;
    end else begin
      sram_enable <= taken_block;
      sram_write <= write_grant ? write_mask : 5'd0;
    end
  end

  // Addresses and write data
  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (window_grant && window_mask[s]) begin
        sram_address[10*s +: 10] <= window_address[10*s +: 10];
      end else if (write_grant && write_mask[s]) begin
        sram_address[10*s +: 10] <= write_address;
      end else if (luma_grant && luma_mask[s]) begin
        sram_address[10*s +: 10] <= luma_address;
      end else if (raw_grant && raw_mask[s]) begin
        sram_address[10*s +: 10] <= raw_address;
      end else if (on_grant && on_mask[s]) begin
        sram_address[10*s +: 10] <= on_address;
      end else if (block_grant && block_sram_a == 3'(s)) begin
        sram_address[10*s +: 10] <= block_address_a;
      end else if (block_grant && block_sram_b == 3'(s)) begin
        sram_address[10*s +: 10] <= block_address_b;
      end
    end

    // Write data follows the queue head without an enable, to keep the grant off its 64 loads.
    sram_wdata <= write_data;
  end

endmodule
