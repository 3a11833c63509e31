# Before global routing: layer capacity, port tie cells, net names and antenna diodes at the macros

# Metal2 holds most pin access and the SRAM pins, so the global router leaves it the most room for detailed routing.
# These are set here and not at the floorplan, where the placer would read them too and spread the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The port ties leave the old tie net with a port's name, so the renaming comes after them.
source [file join [file dirname [info script]] port_ties.tcl]
source [file join [file dirname [info script]] port_net_names.tcl]
source [file join [file dirname [info script]] macro_antennas.tcl]
