# Procedures shared by the changes in metal alone on a routed database with spare groups (flow/spare_trial.tcl and
# flow/spare_change.tcl): distances that avoid macros, free spares, and the incremental routing of touched nets with
# its checks. Sourced after read_db.

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
# A spare must lie within this many um of every cell that it reads or feeds
set ::reach 200.0
# Loads that a net may drive after the change, the library's default_max_fanout
set ::max_fanout 8

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros, for the same-side rule
set ::macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# True when the segment crosses the box (Liang and Barsky's clipping)
proc crosses {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set enter 0.0
  set leave 1.0
  foreach {p q} [list [expr {-$dx}] [expr {$x1 - $left}] $dx [expr {$right - $x1}] \
                      [expr {-$dy}] [expr {$y1 - $bottom}] $dy [expr {$top - $y1}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set ratio [expr {double($q) / $p}]
    if {$p < 0} {
      if {$ratio > $leave} {
        return 0
      }
      set enter [expr {max($enter, $ratio)}]
    } else {
      if {$ratio < $enter} {
        return 0
      }
      set leave [expr {min($leave, $ratio)}]
    }
  }
  return 1
}

# Farthest of the cells from a cell, or -1 where a line to one of them crosses a macro
proc farthest {inst cells} {
  lassign [centre $inst] x y
  set worst 0.0
  foreach cell $cells {
    lassign [centre $cell] cell_x cell_y
    foreach box $::macros {
      if {[crosses $x $y $cell_x $cell_y $box]} {
        return -1
      }
    }
    set worst [expr {max($worst, hypot($cell_x - $x, $cell_y - $y))}]
  }
  return $worst
}

# A spare is free while every input sits on its group's tie nets or the clock, and no output drives a net
proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)_\\d+\$" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Spare cells by group and cell name
set ::spare_cells [dict create]
foreach inst [$::block getInsts] {
  if {[regexp {^spare_(g\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> group cell]} {
    dict set ::spare_cells $group $cell $inst
  }
}
if {[dict size $::spare_cells] == 0} {
  error "the database holds no spare groups"
}

proc spare {group cell} {
  dict get $::spare_cells $group $cell
}

# Groups ordered by the distance of their centre from a point
proc groups_near {middle_x middle_y} {
  set ranked {}
  dict for {group cells} $::spare_cells {
    set group_x 0.0
    set group_y 0.0
    dict for {cell inst} $cells {
      lassign [centre $inst] x y
      set group_x [expr {$group_x + $x / [dict size $cells]}]
      set group_y [expr {$group_y + $y / [dict size $cells]}]
    }
    lappend ranked [list [expr {hypot($group_x - $middle_x, $group_y - $middle_y)}] $group]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# Places, orientations and masters of every cell, which the change must leave as they are
set ::places [dict create]
foreach inst [$::block getInsts] {
  dict set ::places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Routing as the flow set it up, then an incremental session round the edits
proc start_change {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
  set ::touched [dict create]
  set ::tie_nets [dict create]
}

# Moves a pin to a net, recording both nets as touched. Spares are dont_touch, which refuses any change to their
# pins, so that is lifted on the used ones. Their tie nets are dont_touch too, and get it back once routed, as they
# still hold the unused inputs.
proc reconnect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[regexp {^spare_g\d+_(low|high)_\d+$} [$old getName]]} {
      $old setDoNotTouch 0
      dict set ::tie_nets [$old getName] $old
    }
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Loads of a net, without the antenna cells
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

# Fanout of every touched net but the tie nets
proc check_fanout {} {
  dict for {name net} $::touched {
    if {[dict exists $::tie_nets $name]} {
      continue
    }
    set loads [net_loads $net]
    if {$loads > $::max_fanout} {
      error "$name drives $loads pins after the change, over the limit of $::max_fanout"
    }
  }
}

# Routes the touched nets again, checks the result and writes the database. Antennas are cured by metal alone and
# without timing, since a repeater or diode would add a cell.
proc finish_change {output} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(DRC_REPORT) -bridge_antennas -no_timing -verbose 1
  foreach net [dict values $::tie_nets] {
    $net setDoNotTouch 1
  }

  # Router violations, unrouted nets, antennas, cells in place
  set file [open $::env(DRC_REPORT)]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  set antennas [check_antennas]
  set moved 0
  set count 0
  foreach inst [$::block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $::places $name] ||
        [dict get $::places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      incr moved
      puts "moved or new: $name"
    }
  }
  set routed [design_is_routed]
  puts "checks: $violations router violations, antenna violations $antennas, routed $routed,\
[expr {$count - [dict size $::places]}] cells added, $moved cells moved or changed"
  if {$violations || $antennas || !$routed || $moved || $count != [dict size $::places]} {
    error "the change fails its checks"
  }
  write_db $output
}
