# Constraints of one mode written out plainly, with the port budgets' reference registers chosen at every corner

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)
