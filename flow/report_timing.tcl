# Setup and hold by clock on a saved stage, with placement parasitics

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE)
read_sdc $::env(SDC)
# The platform's layer parasitics, unless a flow variant names its own
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Worst and total negative slack of each clock's endpoints
proc clock_slack {clock corner delay} {
  with_output_to_variable text {
    report_checks -path_group $clock -corner $corner -path_delay $delay -format end \
      -group_path_count 1000000 -endpoint_path_count 1
  }
  set worst ""
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  format "%-8s %-5s %-4s worst %8s  total negative %10.3f" $clock $corner $delay $worst $total
}

foreach clock {clk ft_clk cfg_clk} {
  puts [clock_slack $clock slow max]
  puts [clock_slack $clock fast min]
}
report_checks -corner slow -path_delay max -group_path_count 3
report_checks -corner fast -path_delay min -group_path_count 3
