# Clock arrival at every register and macro clock pin of each clock, at one corner, on given parasitics. The spread
# of arrivals at the registers is the skew of the tree on those parasitics; macro clock pins are clocked early on
# purpose and counted apart.

source [file join [file dirname [info script]] timing_session.tcl]

puts [format "%-8s %-9s %6s %9s %9s %9s" clock sinks count earliest latest spread]
foreach clock {clk ft_clk cfg_clk} {
  set registers {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    set macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    # A two-port SRAM lists both of its clock pins under each clock, but only one of them is that clock's
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      if {$macro} {
        continue
      }
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$macro} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  foreach {kind values} [list registers $registers macros $macros] {
    if {[llength $values] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "%-8s %-9s %6d %9.3f %9.3f %9.3f" $clock $kind [llength $values] $earliest $latest \
      [expr {$latest - $earliest}]]
  }
}
