# Worst hold path in the flow's view and the sign-off's, and the sign-off's hold margins at ports and SRAM inputs

# Libraries
# The sign-off times its fast corner alone, so it gets a scene of its own. The flow's slow and fast scenes are added
# when its SPEF is given. The port delays then count from a reference register chosen over all three scenes, which
# moves port slacks by a few picoseconds, so the port and SRAM margins are exactly the sign-off's only without them.
set flow_view [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]
if {$flow_view} {
  define_corners slow fast signoff
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  define_corners signoff
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner signoff $lib
}

# Layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Parasitics
# The sign-off's fast SPEF is its minimum RC set: the nominal extraction with every capacitance scaled by 0.88
# through its C_UNIT line, and with via resistance. It is read as it stands. Parasitics go in ahead of the SDC,
# because the port delays count from clock arrivals that the SDC measures when it is read.
if {$flow_view} {
  read_spef -corner slow $::env(FLOW_SPEF)
  read_spef -corner fast $::env(FLOW_SPEF)
}
read_spef -corner signoff $::env(SIGNOFF_SPEF)

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The clk to cfg_clk crossing is bounded in the SDC, so the timer's note that the two share no period is dropped
suppress_message STA 1010

# Worst hold endpoint
if {[info exists ::env(PIN)]} {
  set endpoint [get_pins $::env(PIN)]
} else {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay min -scenes signoff -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set endpoint [$worst pin]
}
puts "hold endpoint [get_full_name $endpoint]"

# Report lines keyed by section (launch, capture or term) and pin, so that two views line up
proc path_lines {endpoint scene} {
  # The helper runs its body in its own frame, so the command goes in as a list with the values filled in
  with_output_to_variable text [list report_checks -to $endpoint -path_delay min -scenes $scene \
                                  -format full_clock_expanded -fields {cap} -digits 4]
  set section launch
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(?:([0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] (\S+)} $line -> cap delay time pin]} {
      dict set lines [list $section $pin] [list $cap $delay]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(clock uncertainty|clock reconvergence pessimism|library hold time)} \
                 $line -> delay label]} {
      dict set lines [list term $label] [list "" $delay]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set lines [list term slack] [list "" $slack]
    }
  }
  return $lines
}

if {$flow_view} {
  foreach scene {fast signoff} {
    report_checks -to $endpoint -path_delay min -scenes $scene -format full_clock_expanded -fields {cap slew} -digits 4
  }

  # Line by line
  set flow_lines [path_lines $endpoint fast]
  set signoff_lines [path_lines $endpoint signoff]
  set keys [dict keys $flow_lines]
  foreach key [dict keys $signoff_lines] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  puts ""
  puts [format "%-8s %-48s %9s %9s %9s %9s %9s" section pin "C flow" "C signoff" "d flow" "d signoff" change]
  foreach key $keys {
    lassign {"" "" "" ""} flow_cap flow_delay signoff_cap signoff_delay
    if {[dict exists $flow_lines $key]} {
      lassign [dict get $flow_lines $key] flow_cap flow_delay
    }
    if {[dict exists $signoff_lines $key]} {
      lassign [dict get $signoff_lines $key] signoff_cap signoff_delay
    }
    set change ""
    if {$flow_delay ne "" && $signoff_delay ne ""} {
      set change [format %+.4f [expr {$signoff_delay - $flow_delay}]]
    }
    puts [format "%-8s %-48s %9s %9s %9s %9s %9s" {*}$key $flow_cap $signoff_cap $flow_delay $signoff_delay $change]
  }

  # Terms of the check
  # A path end is freed by the next search, so each scene's values are read out at once.
  set methods {data_arrival_time target_clk_delay margin data_required_time slack}
  foreach scene {fast signoff slow} {
    set path [lindex [sta::find_timing_paths -to $endpoint -path_delay min -scenes $scene] 0]
    dict set terms $scene [lmap method $methods { expr {[$path $method] * 1e9} }]
  }
  puts ""
  puts [format "%-24s %9s %9s %9s" term flow signoff change]
  foreach label {"data arrival" "capture clock latency" "library hold" "data required" slack} \
          flow_value [dict get $terms fast] signoff_value [dict get $terms signoff] {
    puts [format "%-24s %9.4f %9.4f %+9.4f" $label $flow_value $signoff_value [expr {$signoff_value - $flow_value}]]
  }
  puts [format "%-24s %9.4f" "slack, flow slow" [lindex [dict get $terms slow] end]]
} else {
  report_checks -to $endpoint -path_delay min -scenes signoff -format full_clock_expanded -fields {cap slew} -digits 4
}

# Hold margins in the sign-off's view
proc worst_hold {args} {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay min -scenes signoff -group_path_count 1000000 \
                  -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    return [format "%8s" none]
  }
  format "%8.4f  %s -> %s" {*}$worst
}

puts ""
puts "hold at ports"
foreach {interface patterns} {
  pixel         {pix_*}
  "RGB and IR"  {rgb_* ir_*}
  AXI4          {axi_*}
  feedthrough   {ft_in_* ft_out_*}
  register      {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  scan          {scan_in* scan_out*}
} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  puts [format "%-12s in   %s" $interface [expr {[llength $inputs] ? [worst_hold -from $inputs] : "none"}]]
  puts [format "%-12s out  %s" $interface [expr {[llength $outputs] ? [worst_hold -to $outputs] : "none"}]]
}

puts ""
puts "hold at SRAM inputs"
set macro_pins {}
foreach sram [get_cells -quiet -filter "is_memory == 1" *] {
  foreach pin [get_pins -quiet -of_objects $sram] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      dict lappend macro_pins [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""] $pin
    }
  }
}
if {![dict size $macro_pins]} {
  error "no SRAM input pins found"
}
foreach name [lsort [dict keys $macro_pins]] {
  set pins [dict get $macro_pins $name]
  puts [format "%-12s %4d pins  %s" $name [llength $pins] [worst_hold -to $pins]]
}
