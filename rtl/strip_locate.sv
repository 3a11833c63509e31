// Word q*5+m of a line slot with rotation r lies in SRAM (m + r) mod 5 at slot*60 + q.
module strip_locate (
  input  logic [3:0] slot,
  input  logic [2:0] rotation,
  input  logic [5:0] word_quotient,
  input  logic [2:0] word_remainder,
  output logic [2:0] sram,
  output logic [9:0] address
);

  logic [3:0] sram_sum;

  assign sram_sum = {1'b0, word_remainder} + {1'b0, rotation};
  assign sram = (sram_sum >= 4'd5) ? 3'(sram_sum - 4'd5) : sram_sum[2:0];
  assign address = {slot, 6'd0} - {4'd0, slot, 2'd0} + {4'd0, word_quotient};

endmodule
