# Balance of the main clock's region trees by pads at their roots
#
# Each root that the clock reaches early gets buffers at its input until its registers' mean arrival meets the
# latest tree's. Each pad cell's delay is measured in place at the root by a trial, the early root then gets the set
# of pads whose delays add up closest to its shortfall, and a second round on fresh parasitics corrects what is
# left. The last correction resizes the root itself, whose sizes differ by less than one pad.

proc inst_middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc region_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_root_* [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] == 0} {
    utl::error FLW 976 "No clock region roots."
  }
  return $roots
}

proc tree_name {root} {
  string range [$root getName] 11 end
}

# Registers below a root, through buffers, inverters and clock gates
proc tree_registers {root} {
  set pins {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {$output ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc tree_means {roots} {
  estimate_parasitics -$::clock_parasitics
  set means {}
  foreach root $roots {
    dict set means [$root getName] [mean_arrival $::clock_registers([$root getName])]
  }
  return $means
}

proc pad_root {root cell} {
  set name clock_pad_[tree_name $root]
  lassign [inst_middle $root] x y
  insert_buffer -buffer_cell $cell -load_pins [list [$root getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}

proc unpad_root {root} {
  set input [$root findITerm A]
  set pad_net [$input getNet]
  set pad [[driver_of_net $pad_net] getInst]
  set before [[$pad findITerm A] getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $before
}

proc is_padded {root} {
  set driver [driver_of_net [[$root findITerm A] getNet]]
  string match clock_pad_* [[$driver getInst] getName]
}

proc report_trees {roots} {
  set means [tree_means $roots]
  foreach root $roots {
    set pins $::clock_registers([$root getName])
    set values [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    utl::info FLW 978 [format "Clock tree %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns." \
      [tree_name $root] [llength $pins] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [dict get $means [$root getName]]]
  }
}

# Pad cells whose delays, measured in place at the root by trials, add up closest to a shortfall; mean is the root's
# present mean arrival on the same parasitics
proc pad_chain {root shortfall mean} {
  # Delay of each pad cell in place
  set steps {}
  foreach cell $::env(CLOCK_PAD_CELLS) {
    pad_root $root $cell
    set step [expr {[dict get [tree_means [list $root]] [$root getName]] - $mean}]
    unpad_root $root
    lappend steps $cell $step
  }

  # Fewest pads closest to the shortfall, by sums in steps of 1 ps
  set target [expr {int(round($shortfall * 1000))}]
  set best [dict create 0 {}]
  for {set value 0} {$value <= $target + 200} {incr value} {
    if {![dict exists $best $value]} {
      continue
    }
    foreach {cell step} $steps {
      set next [expr {$value + int(round($step * 1000))}]
      set chain [concat [dict get $best $value] [list $cell]]
      if {$next > $value && (![dict exists $best $next] || [llength $chain] < [llength [dict get $best $next]])} {
        dict set best $next $chain
      }
    }
  }
  set chosen {}
  set error $target
  dict for {value chain} $best {
    if {abs($value - $target) < $error} {
      set error [expr {abs($value - $target)}]
      set chosen $chain
    }
  }
  return $chosen
}

# Pads and root sizes for every early root; parasitics: placement or global_routing
proc balance_roots {roots parasitics} {
  set ::clock_parasitics $parasitics
  set_propagated_clock [all_clocks]
  array unset ::clock_registers
  foreach root $roots {
    set ::clock_registers([$root getName]) [tree_registers $root]
  }
  set tolerance $::env(CLOCK_PAD_TOLERANCE)
  set padded 0
  for {set round 0} {$round < 2} {incr round} {
    set means [tree_means $roots]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    utl::info FLW 984 "Padding round $round on $parasitics parasitics:\
      [join [lmap {name value} $means { format {%s %.3f} $name $value }] {, }] ns."
    foreach root $roots {
      set shortfall [expr {$latest - [dict get $means [$root getName]]}]
      if {$shortfall <= $tolerance} {
        continue
      }

      set chosen [pad_chain $root $shortfall [dict get $means [$root getName]]]
      foreach cell $chosen {
        pad_root $root $cell
        incr padded
      }
      utl::info FLW 985 [format "Root %s: %.3f ns short, padded with %s." [$root getName] $shortfall $chosen]
    }
  }

  # Root sizes for the rest
  set means [tree_means $roots]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach root $roots {
    set shortfall [expr {$latest - [dict get $means [$root getName]]}]
    if {$shortfall <= $tolerance} {
      continue
    }
    set original [[$root getMaster] getName]
    set best_cell $original
    set best_error $shortfall
    foreach cell $::env(CLOCK_ROOT_SIZES) {
      $root swapMaster [[ord::get_db] findMaster $cell]
      set error [expr {abs($latest - [dict get [tree_means [list $root]] [$root getName]])}]
      if {$error < $best_error} {
        set best_error $error
        set best_cell $cell
      }
    }
    $root swapMaster [[ord::get_db] findMaster $best_cell]
    utl::info FLW 986 [format "Root %s: %.3f ns short, sized from %s to %s." [$root getName] $shortfall $original \
      $best_cell]
  }
  utl::info FLW 979 "Padded the roots with $padded buffers."
}
