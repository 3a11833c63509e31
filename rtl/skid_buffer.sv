// Two-entry skid buffer. The output beat and in_ready are both registers, so
// neither side sees a combinational path through the buffer. A beat that is
// accepted while the output register is held goes into the skid entry, and
// in_ready drops for as long as the skid entry is full.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_fire;
  logic             out_free;

  assign in_fire = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end

    if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
