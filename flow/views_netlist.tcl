# Netlists of a final layout: signals alone, and with the supply connections

read_db $::env(DATABASE)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWERED_NETLIST)
