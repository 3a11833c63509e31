// Synchronizer model for unit benches: a changing input resolves one cycle
// late at random, as a metastable first stage can.
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q <= RESET_VALUE;
      late <= 1'b0;
    end else begin
      late <= 1'b0;
      if (d != stage1 && !late && $urandom_range(0, 1) == 0) begin
        late <= 1'b1;
      end else begin
        stage1 <= d;
      end
      q <= stage1;
    end
  end

endmodule
