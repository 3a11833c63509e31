# Clock arrival at every register and macro clock pin of each clock, at one corner, on given parasitics. The spread
# of arrivals at the registers is the skew of the tree on those parasitics; macro clock pins are clocked early on
# purpose and counted apart. The main clock is also broken down by clock region and by clock gate, with its median
# insertion delay and each SRAM clock pin's lead; ARRIVALS_TSV and CLOCK_TREE_TSV, where set, get its registers and
# tree cells for scripts/clock_picture.py.

source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

set detail_clock clk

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
      if {$clock eq $detail_clock} {
        lappend detail_macro_pins [list [get_full_name $pin] $arrival]
      }
    } else {
      lappend registers $arrival
      if {$clock eq $detail_clock} {
        lappend detail_register_pins [list [get_full_name $pin] $arrival]
      }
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

# Breakdown of the main clock

proc arrivals_mean {values} {
  if {[llength $values] == 0} {
    error "mean of no arrivals"
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrivals_median {values} {
  set count [llength $values]
  if {$count == 0} {
    error "median of no arrivals"
  }
  set sorted [lsort -real $values]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# The layout keeps the DEF's escapes of bus brackets in instance names, the timer does not
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Layout instance name and port of a timer pin name; instance names hold no slash in this flat netlist
proc split_pin_name {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst port]} {
    error "pin name $name has no instance part"
  }
  list [layout_name $inst] $port
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {![info exists detail_register_pins]} {
  error "no registers of $detail_clock"
}
set block [ord::get_db_block]

# Kind of a library cell in a clock network: buffer, inverter, or gate when the clock enters it on a clock pin of
# its library cell and it is no register (an integrated clock gate); any other cell ends the network there
array set cell_kind_cache {}
proc clock_cell_kind {inst port} {
  global cell_kind_cache
  set master [[$inst getMaster] getName]
  set key $master/$port
  if {[info exists cell_kind_cache($key)]} {
    return $cell_kind_cache($key)
  }
  set cell [get_cells [$inst getName]]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[llength $lib_cell] == 0} {
    error "no library cell for [$inst getName] ($master)"
  }
  if {[get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } else {
    set lib_pin [get_lib_pins [get_full_name $lib_cell]/$port]
    if {[llength $lib_pin] == 1 && [get_property $lib_pin is_clock]} {
      set kind gate
    } else {
      set kind other
    }
  }
  set cell_kind_cache($key) $kind
  return $kind
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Registers of any clock, which end a clock network
set register_insts [dict create]
foreach cell [all_registers] {
  dict set register_insts [layout_name [get_name $cell]] 1
}

# The clk network from its source ports down through buffers, inverters and clock gates: the nearest gate above each
# net, and the network's cells for the picture
set gate_of_net [dict create]
set network_cells {}
set gates [dict create]
set other_sinks 0
set queue {}
foreach source [get_property [get_clocks $detail_clock] sources] {
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "source [get_full_name $source] of $detail_clock is not a connected port of the layout"
  }
  lappend queue [list [$bterm getNet] none port]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net gate driver
  set net_name [$net getName]
  if {[dict exists $gate_of_net $net_name]} {
    continue
  }
  dict set gate_of_net $net_name $gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $register_insts $name]} {
      continue
    }
    set kind [clock_cell_kind $inst [[$iterm getMTerm] getName]]
    if {$kind eq "other"} {
      incr other_sinks
      continue
    }
    set outputs [output_iterm $inst]
    if {[llength $outputs] != 1} {
      error "$kind $name in the $detail_clock network has [llength $outputs] connected outputs"
    }
    lassign [inst_center $inst] x y
    lappend network_cells [list $name $x $y $kind $driver]
    set below_gate $gate
    if {$kind eq "gate"} {
      dict set gates $name [list [inst_clock_region $inst] [$iterm getMTerm]]
      set below_gate $name
    }
    lappend queue [list [[lindex $outputs 0] getNet] $below_gate $name]
  }
}

# Each register: place, region, gate, arrival
set register_rows {}
set all_arrivals {}
set by_region [dict create]
set by_gate [dict create]
set register_arrival [dict create]
foreach entry $detail_register_pins {
  lassign $entry pin_name arrival
  lassign [split_pin_name $pin_name] inst_name port
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "register $inst_name of the timer is not in the layout"
  }
  set iterm [$inst findITerm $port]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock pin $pin_name is not connected in the layout"
  }
  set net_name [[$iterm getNet] getName]
  if {![dict exists $gate_of_net $net_name]} {
    error "clock pin $pin_name hangs on net $net_name, which the walk down from the $detail_clock port did not reach"
  }
  set gate [dict get $gate_of_net $net_name]
  set region [inst_clock_region $inst]
  lassign [inst_center $inst] x y
  lappend register_rows [list $inst_name $x $y $arrival $region $gate]
  lappend all_arrivals $arrival
  dict lappend by_region $region $arrival
  dict lappend by_gate $gate $arrival
  dict set register_arrival $inst_name $arrival
}

puts ""
puts [format "%s median insertion delay at its %d registers: %.3f ns (mean %.3f ns)" $detail_clock \
  [llength $all_arrivals] [arrivals_median $all_arrivals] [arrivals_mean $all_arrivals]]

puts ""
puts "$detail_clock registers by clock region"
puts [format "%-14s %6s %9s %9s %9s %9s %9s" region count earliest latest spread mean median]
foreach region {north channel east south_west south_channel south_east macro} {
  if {![dict exists $by_region $region]} {
    puts [format "%-14s %6d %9s %9s %9s %9s %9s" $region 0 - - - - -]
    continue
  }
  set values [dict get $by_region $region]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $region [llength $values] $earliest $latest \
    [expr {$latest - $earliest}] [arrivals_mean $values] [arrivals_median $values]]
}
foreach region [dict keys $by_region] {
  if {$region ni {north channel east south_west south_channel south_east macro}} {
    error "register region $region is none of the known regions"
  }
}

puts ""
puts "$detail_clock registers by clock gate (gate clk: arrival at the gate's clock pin)"
puts [format "%-60s %-14s %6s %9s %9s %9s %9s %9s" gate region count earliest latest spread mean "gate clk"]
foreach gate [concat [lsort [dict keys $gates]] none] {
  if {$gate eq "none"} {
    set region -
    set gate_arrival -
  } else {
    lassign [dict get $gates $gate] region mterm
    set gate_arrival [get_property [get_pins $gate/[$mterm getName]] arrival_max_rise]
    if {![string is double -strict $gate_arrival] || abs($gate_arrival) > 1e6} {
      error "no clock arrival at gate $gate"
    }
    set gate_arrival [format %.3f $gate_arrival]
  }
  if {![dict exists $by_gate $gate]} {
    # A gate with no register below it: nothing to measure, and said so
    puts [format "%-60s %-14s %6d %9s %9s %9s %9s %9s" $gate $region 0 - - - - $gate_arrival]
    continue
  }
  set values [dict get $by_gate $gate]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "%-60s %-14s %6d %9.3f %9.3f %9.3f %9.3f %9s" $gate $region [llength $values] $earliest $latest \
    [expr {$latest - $earliest}] [arrivals_mean $values] $gate_arrival]
}
if {$other_sinks > 0} {
  puts "$other_sinks pins of the $detail_clock network end on cells that are no register, buffer, inverter or clock gate"
}

# SRAM clock pins against the registers that feed and capture them: the A_DOUT (B_DOUT) loads' clock pins and the
# registers behind the port's inputs through buffers and inverters, as flow/macro_clock.tcl finds them

proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc neighbour_registers {macro port} {
  set names {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${port}_* $name] || [string match *BIST* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match ${port}_DOUT* $name]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
          lappend names [[$load getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set clock [register_behind $iterm]
      if {$clock ne ""} {
        lappend names [[$clock getInst] getName]
      }
    }
  }
  lsort -unique $names
}

puts ""
puts "$detail_clock SRAM clock pins against the registers that feed and capture them (lead: how much earlier the pin is)"
puts [format "%-46s %-14s %9s %6s %9s %9s %9s %9s" pin region arrival count mean earliest latest lead]
if {![info exists detail_macro_pins]} {
  set detail_macro_pins {}
}
foreach entry [lsort -index 0 $detail_macro_pins] {
  lassign $entry pin_name arrival
  lassign [split_pin_name $pin_name] inst_name port
  if {![regexp {^([AB])_CLK$} $port -> side]} {
    error "macro clock pin $pin_name is no A_CLK or B_CLK"
  }
  set macro [$block findInst $inst_name]
  if {$macro eq "NULL"} {
    error "macro $inst_name of the timer is not in the layout"
  }
  set values {}
  set elsewhere 0
  foreach name [neighbour_registers $macro $side] {
    if {[dict exists $register_arrival $name]} {
      lappend values [dict get $register_arrival $name]
    } else {
      incr elsewhere
    }
  }
  if {[llength $values] == 0} {
    error "$pin_name has no neighbouring $detail_clock registers to measure it against"
  }
  set mean [arrivals_mean $values]
  puts [format "%-46s %-14s %9.3f %6d %9.3f %9.3f %9.3f %9.3f%s" $pin_name \
    [iterm_clock_region [$macro findITerm $port]] $arrival [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$mean - $arrival}] \
    [expr {$elsewhere > 0 ? " ($elsewhere neighbours of other clocks left out)" : ""}]]
}

if {[info exists ::env(ARRIVALS_TSV)] && $::env(ARRIVALS_TSV) ne ""} {
  set out [open $::env(ARRIVALS_TSV) w]
  foreach row $register_rows {
    lassign $row name x y arrival region gate
    puts $out [format "%s\t%.3f\t%.3f\t%.4f\t%s\t%s" $name $x $y $arrival $region $gate]
  }
  close $out
  puts ""
  puts "wrote [llength $register_rows] $detail_clock registers to $::env(ARRIVALS_TSV)"
}
if {[info exists ::env(CLOCK_TREE_TSV)] && $::env(CLOCK_TREE_TSV) ne ""} {
  set out [open $::env(CLOCK_TREE_TSV) w]
  foreach row $network_cells {
    lassign $row name x y kind driver
    puts $out [format "%s\t%.3f\t%.3f\t%s\t%s" $name $x $y $kind $driver]
  }
  close $out
  puts "wrote [llength $network_cells] cells of the $detail_clock network to $::env(CLOCK_TREE_TSV)"
}
