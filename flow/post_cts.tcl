# After the clock tree: constraints against the built tree, early macro clocks, port buffers, then setup and hold repair

set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

repair_timing_helper
detailed_placement
