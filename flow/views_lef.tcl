# Abstract of a final layout for the chip's floorplan and router

read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
