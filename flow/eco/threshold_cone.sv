// Next value of the best-candidate SAD register in the late-change revision, as logic added to the base's routed
// netlist. The base's next value already equals the centre's SAD whenever the centre loads the register, so only
// that case changes: the centre then loads its threshold c - floor(c/8) instead.
module threshold_cone (
  input  logic [13:0] centre_sad,
  input  logic        centre_valid,
  input  logic        centre_first,
  input  logic [13:0] base_next,
  output logic [13:0] next
);

  logic [13:0] threshold;

  assign threshold = centre_sad - (centre_sad >> 3);
  assign next = (centre_valid & centre_first) ? threshold : base_next;

endmodule
