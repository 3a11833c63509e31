# Worst setup and hold slack of one mode at one corner, on given parasitics

source [file join [file dirname [info script]] timing_session.tcl]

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
