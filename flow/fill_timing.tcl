# Worst setup and hold slack of one mode at one corner, on given parasitics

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

foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $check path"
  }
  puts [format "worst %s %.4f ns  %s -> %s" $check [expr {[$worst slack] * 1e9}] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}
