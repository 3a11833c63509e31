# Capacitance and slew repair on the routed layout
#
# The flow repairs capacitance and slew on placement estimates at nominal capacitance, but the sign-off extracts the
# routed layout and takes 1.12 times that capacitance at the slow corner, and the port buffers are moved beside their
# pins after the last repair. Each driver whose pin, or a load pin of whose net, passes its capacitance or slew limit
# on that extraction (SPEF, written by flow/fill_parasitics.tcl and scaled as the sign-off scales it) takes the next
# stronger cell of its function, in up to three passes. Fill and decap cells round the resized cells make room, only
# those cells are placed, their nets are routed again and the gaps filled.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver instances of the nets with a pin over its capacitance or slew limit
proc violations {} {
  with_output_to_variable text {
    report_check_types -max_capacitance -max_slew -violators
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $pin]]
    if {$iterm eq "NULL"} {
      utl::error FLW 995 "Violating pin $pin not found."
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 996 "Net [$net getName] of violating pin $pin has no driving cell."
    }
    lappend found $driver
  }
  lsort -unique $found
}

# The next stronger cell of a function: the library's cell of the same name up to the drive suffix with the
# smallest larger drive, leaving out the cells that synthesis may not use (DONT_USE)
proc stronger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set unused 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
          set unused 1
        }
      }
      if {!$unused && [regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other_drive] && $other_drive > $drive
          && ($best eq "" || $other_drive < $best_drive)} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set found [violations]
  utl::info FLW 997 "Pass $pass: [llength $found] driving cells with a pin over its capacitance or slew limit."
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    set master [$inst getMaster]
    set choice [stronger $master]
    if {$choice eq ""} {
      utl::error FLW 998 "[$inst getName] ([$master getName]) has no stronger cell of its function."
    }
    # Port buffers are dont_touch against the flow's own repairs; the mark stays on the stronger cell
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $choice
    $inst setDoNotTouch $kept
    utl::info FLW 999 "[$inst getName]: [$master getName] to $choice."
    lappend resized $inst
  }
}
if {[llength [violations]] > 0} {
  utl::error FLW 1000 "Capacitance or slew still over the limit after three passes."
}
set resized [lsort -unique $resized]

if {[llength $resized] > 0} {
  # Room: fill and decap cells within a window round each resized cell, the window doubling up to 80 um until no
  # resized cell lands more than 50 um from its place
  set wanted [dict create]
  foreach inst $resized {
    dict set wanted $inst [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
  set freed 0
  for {set window 10} {1} {set window [expr {2 * $window}]} {
    set distance [ord::microns_to_dbu $window]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        continue
      }
      lassign [middle $inst] x y
      foreach cell $resized {
        lassign [middle $cell] cell_x cell_y
        if {abs($cell_x - $x) < $distance && abs($cell_y - $y) < $distance} {
          odb::dbInst_destroy $inst
          incr freed
          break
        }
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $resized {
      lassign [dict get $wanted $inst] x y
      set moved [expr {max($moved, abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y))}]
    }
    utl::info FLW 1001 [format "Resized cells placed with fill taken out %d um round them: the farthest moved %.1f um." \
      $window [ord::dbu_to_microns $moved]]
    if {$moved <= [ord::microns_to_dbu 50]} {
      break
    }
    if {$window >= 80} {
      utl::error FLW 1002 [format "A resized cell moved %.1f um with fill taken out 80 um round it." \
        [ord::dbu_to_microns $moved]]
    }
    foreach inst $resized {
      lassign [dict get $wanted $inst] x y
      $inst setLocation $x $y
    }
  }

  # Their nets routed again, gaps filled
  set touched {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 1003 "Resized [llength $resized] cells; removed $freed fill and decap cells beside them."
} else {
  global_route -end_incremental
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
