# Timing session of a final DEF at one corner: its libraries (LIBS), the layout, given parasitics and the
# constraints read with the clock tree built

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The clk to cfg_clk crossing is bounded in the SDC, so the timer's note that the two share no period is dropped
suppress_message STA 1010
