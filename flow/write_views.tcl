# DEF, netlist and database of a saved stage

read_db $::env(STAGE)
write_def $::env(VIEWS).def
write_verilog $::env(VIEWS).v
write_db $::env(VIEWS).odb
