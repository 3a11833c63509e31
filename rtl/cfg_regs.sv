// Register file on clk. Each flip of req_toggle from the register port makes
// exactly one access from the held address and data, and the read data is
// held here while ack_toggle flips back. After our own reset we hold
// core_in_reset until the port has seen it, and we ignore the port while it
// reports a reset of its own.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        held_we,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_toggle,
  output logic [31:0] held_rdata,
  input  logic        cfg_in_reset,
  output logic        core_in_reset,
  output logic        reg_enable,
  output logic [10:0] reg_width,
  output logic [10:0] reg_height,
  output logic [31:0] reg_raw_base,
  output logic [31:0] reg_luma_base,
  output logic [23:0] reg_coef,
  input  logic        st_frame_start,
  input  logic        st_line_error,
  input  logic        st_frame_error,
  input  logic        st_no_reference,
  input  logic        st_axi_error,
  input  logic        st_ref_valid
);

  import oropesa_pkg::*;

  // The port must see every reset of ours, even one that ends while its
  // reset status is still high from an earlier one. Sixteen cycles cover
  // three periods of the port clock at 25 MHz.
  localparam logic [3:0] RESET_HOLD_CYCLES = 4'd15;

  logic        cfg_reset_seen;
  logic        req_synced;
  logic [1:0]  req_delay;
  logic        req_seen;
  logic [3:0]  reset_hold;
  logic        access;
  logic        write;
  logic [3:0]  status_sticky;
  logic [3:0]  status_clear;
  logic [31:0] frame_count;
  logic [28:0] raw_base;
  logic [28:0] luma_base;
  logic [10:0] width_rounded;
  logic [10:0] height_rounded;
  logic [31:0] read_data;

  // Synchronizers
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_cfg_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_in_reset),
    .q(cfg_reset_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_synced)
  );

  // The request runs two cycles behind the port's reset status, so that a
  // toggle cleared by a port reset is never taken for a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_delay <= 2'b00;
      req_seen <= 1'b0;
    end else begin
      req_delay <= {req_delay[0], req_synced};
      req_seen <= req_delay[1];
    end
  end

  // Reset status for the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      reset_hold <= 4'd0;
    end else begin
      if (reset_hold != RESET_HOLD_CYCLES) begin
        reset_hold <= reset_hold + 4'd1;
      end else if (cfg_reset_seen) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  assign access = (req_delay[1] != req_seen) & !core_in_reset & !cfg_reset_seen;
  assign write = access & held_we;

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Geometry rounded down, then clipped
  always_comb begin
    width_rounded = {held_wdata[10:5], 5'd0};
    if (width_rounded < 11'd64) begin
      width_rounded = 11'd64;
    end else if (width_rounded > 11'(MAX_WIDTH)) begin
      width_rounded = 11'(MAX_WIDTH);
    end

    height_rounded = {held_wdata[10:2], 2'd0};
    if (height_rounded < 11'd8) begin
      height_rounded = 11'd8;
    end else if (height_rounded > 11'(MAX_HEIGHT)) begin
      height_rounded = 11'(MAX_HEIGHT);
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_enable <= 1'b0;
      reg_width <= 11'(MAX_WIDTH);
      reg_height <= 11'd1300;
      raw_base <= 29'd0;
      luma_base <= 29'd0;
      reg_coef <= 24'd0;
    end else if (write) begin
      case (held_addr[7:2])
        REG_CTRL[7:2]: reg_enable <= held_wdata[0];
        REG_WIDTH[7:2]: reg_width <= width_rounded;
        REG_HEIGHT[7:2]: reg_height <= height_rounded;
        REG_RAW_BASE[7:2]: raw_base <= held_wdata[31:3];
        REG_LUMA_BASE[7:2]: luma_base <= held_wdata[31:3];
        REG_COEF[7:2]: reg_coef <= held_wdata[23:0];
        default: ;
      endcase
    end
  end

  assign reg_raw_base = {raw_base, 3'd0};
  assign reg_luma_base = {luma_base, 3'd0};

  // Sticky status, where a new event wins over a clear in the same cycle
  assign status_clear = (write && held_addr[7:2] == REG_STATUS[7:2]) ? held_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 4'd0;
    end else begin
      status_sticky[0] <= st_line_error | (status_sticky[0] & !status_clear[0]);
      status_sticky[1] <= st_frame_error | (status_sticky[1] & !status_clear[1]);
      status_sticky[2] <= st_no_reference | (status_sticky[2] & !status_clear[2]);
      status_sticky[3] <= st_axi_error | (status_sticky[3] & !status_clear[3]);
    end
  end

  // Frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (st_frame_start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (held_addr[7:2])
      REG_CTRL[7:2]: read_data = {31'd0, reg_enable};
      REG_STATUS[7:2]: read_data = {23'd0, st_ref_valid, 4'd0, status_sticky};
      REG_WIDTH[7:2]: read_data = {21'd0, reg_width};
      REG_HEIGHT[7:2]: read_data = {21'd0, reg_height};
      REG_RAW_BASE[7:2]: read_data = reg_raw_base;
      REG_LUMA_BASE[7:2]: read_data = reg_luma_base;
      REG_COEF[7:2]: read_data = {8'd0, reg_coef};
      REG_FRAME_COUNT[7:2]: read_data = frame_count;
      REG_ID[7:2]: read_data = BLOCK_ID;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= read_data;
    end
  end

endmodule
