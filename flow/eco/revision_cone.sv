// Next value of bit 0 of the register port's held read data in the late-change revision, as logic added to the
// base's routed netlist. The base reads 0 there from ID, so the bit is forced to 1 on an access to ID and kept
// otherwise. The access strobe is formed again from its registers, since the base netlist has no net that is
// known to carry it. The core-in-reset register resets to 1 on a flop that resets to 0, so its flop holds the
// inverse, which comes in as id_core_released.
module revision_cone (
  input  logic [7:2] id_held_addr,
  input  logic       id_request,
  input  logic       id_request_seen,
  input  logic       id_core_released,
  input  logic       id_port_in_reset,
  input  logic       id_base_data,
  output logic       id_data
);

  logic access;

  assign access = (id_request != id_request_seen) & id_core_released & !id_port_in_reset;
  assign id_data = id_base_data | (access & id_held_addr == 6'h08);

endmodule
