# Spare cells for metal-only changes, added after global placement
#
# Each group holds thirteen spare gates and a scan flop with their five tie cells. Groups stand on a lattice over
# the free rows, one more goes into every lattice square crowded with motion-search or strip-buffer read logic,
# and further groups fill any free rows still out of reach. Each group takes the emptiest window near its site,
# and the flow's detailed placement legalizes it.

namespace eval ::spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  # Sizes in um
  # Groups are planned to reach 175 um, so that legalization and the 15 um sampling of the free rows stay within
  # the 200 um that the reach check allows.
  variable pitch 250.0
  variable reach 175.0
  variable sample 15.0
  variable search 40.0
  variable bin 2.4

  # Cells of the motion search, or of the strip buffer's read logic, that make a lattice square crowded
  variable crowded_search 700
  variable crowded_read 250
  variable read_levels 4

  # Group layout, bottom row first, with each tie cell beside its loads
  variable rows {
    {inv_1 inv_2 tie_1 nor2_1 nor2_2 and2_1 or2_1 tie_2 xor2_1}
    {xor2_2 tie_3 mux2_1 buf4_1 buf4_2 tie_4}
    {tie_5 nand2_1 nand2_2 sdfrbp_1}
  }
  variable masters {
    inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf4 sg13g2_buf_4 sdfrbp sg13g2_sdfrbp_1
  }

  # Tie nets and their loads, at most six each
  # RESET_B must be high, so the high tie also takes both NAND2s, which leaves four low ties for the other 22 pins.
  variable ties {
    tie_1 {low_1 sg13g2_tielo L_LO {inv_1 A inv_2 A nor2_1 A nor2_1 B nor2_2 A nor2_2 B}}
    tie_2 {low_2 sg13g2_tielo L_LO {and2_1 A and2_1 B or2_1 A or2_1 B xor2_1 A xor2_1 B}}
    tie_3 {low_3 sg13g2_tielo L_LO {xor2_2 A xor2_2 B mux2_1 A0 mux2_1 A1 mux2_1 S buf4_1 A}}
    tie_4 {low_4 sg13g2_tielo L_LO {buf4_2 A sdfrbp_1 D sdfrbp_1 SCD sdfrbp_1 SCE}}
    tie_5 {high_1 sg13g2_tiehi L_HI {sdfrbp_1 RESET_B nand2_1 A nand2_1 B nand2_2 A nand2_2 B}}
  }

  proc microns {value} {
    expr {double($value) / [$::spare::block getDbUnitsPerMicron]}
  }

  proc master_of {cell} {
    variable masters
    variable ties
    if {[dict exists $ties $cell]} {
      return [lindex [dict get $ties $cell] 1]
    }
    regexp {^([a-z0-9]+)_\d+$} $cell -> kind
    dict get $masters $kind
  }

  proc width_of {cell} {
    microns [[$::spare::db findMaster [master_of $cell]] getWidth]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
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
        if {$ratio > $enter} {
          set enter $ratio
        }
      } else {
        if {$ratio < $enter} {
          return 0
        }
        if {$ratio < $leave} {
          set leave $ratio
        }
      }
    }
    return 1
  }

  proc reaches {x1 y1 x2 y2} {
    variable reach
    variable macros
    if {hypot($x2 - $x1, $y2 - $y1) > $reach} {
      return 0
    }
    foreach box $macros {
      if {[crosses $x1 $y1 $x2 $y2 $box]} {
        return 0
      }
    }
    return 1
  }

  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return 1
      }
    }
    return 0
  }

  proc overlaps {left bottom right top boxes} {
    foreach box $boxes {
      lassign $box other_left other_bottom other_right other_top
      if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
        return 1
      }
    }
    return 0
  }

  # Floorplan: macros, keep-outs, read capture strips and rows by index
  proc read_floorplan {} {
    variable block
    variable macros {}
    variable keepouts {}
    variable row_spans
    variable row_height
    variable core

    set box [$block getCoreArea]
    set core [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }

    # Groups stay out of the read capture strips, which the capture flops need whole
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    set keepouts [concat $keepouts $macros]

    array unset row_spans
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set index [expr {int(round(([microns [$box yMin]] - [lindex $core 1]) / $row_height))}]
      lappend row_spans($index) [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient] \
                                      [microns [lindex [$row getOrigin] 0]] [microns [$box yMin]]]
    }
  }

  # Free row points that the groups must reach, one every 15 um along every fourth row
  proc sample_rows {} {
    variable row_spans
    variable keepouts
    variable sample
    variable row_height
    variable points {}
    foreach index [lsort -integer [array names row_spans]] {
      if {$index % 4 != 2} {
        continue
      }
      foreach span $row_spans($index) {
        lassign $span left right orient origin bottom
        set y [expr {$bottom + $row_height / 2}]
        for {set x [expr {$left + $sample / 2}]} {$x < $right} {set x [expr {$x + $sample}]} {
          if {![inside $x $y $keepouts]} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }

  # Row length taken by cells after global placement, in bins of five sites along each row
  proc measure_occupancy {} {
    variable block
    variable core
    variable bin
    variable row_height
    variable used
    array unset used
    lassign $core core_left core_bottom
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set left [expr {[microns [$box xMin]] - $core_left}]
      set right [expr {[microns [$box xMax]] - $core_left}]
      set row [expr {int(floor((([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $core_bottom) / $row_height))}]
      for {set index [expr {int(floor($left / $bin))}]} {$index * $bin < $right} {incr index} {
        set covered [expr {min($right, ($index + 1) * $bin) - max($left, $index * $bin)}]
        if {[info exists used($index,$row)]} {
          set used($index,$row) [expr {$used($index,$row) + $covered}]
        } else {
          set used($index,$row) $covered
        }
      }
    }
  }

  # Window of three rows for a group within the search distance of its site, where the cells after global placement
  # take least row length, with 2 um of distance from the site counting as 1 um of row. Returns the bottom row
  # index and the left edge, or nothing.
  proc find_window {x y} {
    variable core
    variable row_spans
    variable row_height
    variable keepouts
    variable bin
    variable search
    variable width
    variable used
    variable taken
    lassign $core core_left core_bottom
    set best {}
    set best_cost 1e30
    set first_row [expr {int(floor(($y - $search - $core_bottom) / $row_height))}]
    set last_row [expr {int(ceil(($y + $search - $core_bottom) / $row_height))}]
    set first_bin [expr {int(floor(($x - $search - $width / 2 - $core_left) / $bin))}]
    set last_bin [expr {int(ceil(($x + $search - $width / 2 - $core_left) / $bin))}]
    set bins [expr {int(ceil($width / $bin))}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_bin} {$column <= $last_bin} {incr column} {
        set left [expr {$core_left + $column * $bin}]
        set right [expr {$left + $width}]
        set bottom [expr {$core_bottom + $row * $row_height}]
        set top [expr {$bottom + 3 * $row_height}]
        set distance [expr {hypot(($left + $right) / 2 - $x, ($bottom + $top) / 2 - $y)}]
        if {$distance > $search} {
          continue
        }

        # Every row of the window must hold it whole, clear of keep-outs and other groups
        set fits 1
        foreach index [list $row [expr {$row + 1}] [expr {$row + 2}]] {
          set held 0
          if {[info exists row_spans($index)]} {
            foreach span $row_spans($index) {
              if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
                set held 1
              }
            }
          }
          if {!$held} {
            set fits 0
            break
          }
        }
        if {!$fits || [overlaps $left $bottom $right $top $keepouts] || [overlaps $left $bottom $right $top $taken]} {
          continue
        }

        set cost 0.0
        foreach index [list $row [expr {$row + 1}] [expr {$row + 2}]] {
          for {set step 0} {$step < $bins} {incr step} {
            set key "[expr {$column + $step}],$index"
            if {[info exists used($key)]} {
              set cost [expr {$cost + $used($key)}]
            }
          }
        }
        set cost [expr {$cost + $distance / 2}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $left]
        }
      }
    }
    return $best
  }

  # A group site becomes a window, whose centre then stands for the group
  proc add_group {x y origin} {
    variable groups
    variable taken
    variable core
    variable row_height
    variable width
    set window [find_window $x $y]
    if {[llength $window] == 0} {
      return 0
    }
    lassign $window row left
    set bottom [expr {[lindex $core 1] + $row * $row_height}]
    lappend taken [list [expr {$left - 5}] [expr {$bottom - $row_height}] [expr {$left + $width + 5}] \
                        [expr {$bottom + 4 * $row_height}]]
    lappend groups [list [expr {$left + $width / 2}] [expr {$bottom + 1.5 * $row_height}] $row $left $origin]
    return 1
  }

  # Sample points that no group reaches yet
  proc unreached {} {
    variable points
    variable groups
    set missing {}
    foreach point $points {
      lassign $point x y
      set found 0
      foreach group $groups {
        if {[reaches $x $y [lindex $group 0] [lindex $group 1]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend missing $point
      }
    }
    return $missing
  }

  # Cells of the strip buffer's read logic: the registers on the SRAMs' read data and the logic behind them, a few
  # levels deep, up to and including the next registers
  proc read_logic {} {
    variable block
    variable read_levels
    set found [dict create]
    set nets {}
    foreach inst [$block getInsts] {
      if {[string match {u_strip_buf.u_sram*} [$inst getName]] && [[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    for {set level 0} {$level <= $read_levels} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} {
            continue
          }
          if {![string match u_strip_buf.* [$inst getName]]} {
            continue
          }
          dict set found [$inst getName] $inst
          if {$level > 0 && [[$inst getMaster] isSequential]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    dict values $found
  }

  proc plan {} {
    variable core
    variable pitch
    variable crowded_search
    variable crowded_read
    variable groups {}
    variable taken {}
    variable points
    variable block
    lassign $core core_left core_bottom core_right core_top
    set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
    set lines [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
    set step_x [expr {($core_right - $core_left) / $columns}]
    set step_y [expr {($core_top - $core_bottom) / $lines}]

    # Lattice sites
    set dropped 0
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $step_x}]
        set y [expr {$core_bottom + ($line + 0.5) * $step_y}]
        if {![add_group $x $y lattice]} {
          incr dropped
        }
      }
    }

    # One more group at the centroid of each set's cells in every lattice square that the set crowds
    set searched {}
    foreach inst [$block getInsts] {
      if {[string match u_motion_search.* [$inst getName]]} {
        lappend searched $inst
      }
    }
    set read [read_logic]
    foreach {origin cells threshold} [list search $searched $crowded_search read $read $crowded_read] {
      array unset square_count
      array unset square_x
      array unset square_y
      foreach inst $cells {
        lassign [centre $inst] x y
        set column [expr {int(floor(($x - $core_left) / $step_x - 0.5))}]
        set line [expr {int(floor(($y - $core_bottom) / $step_y - 0.5))}]
        set key "$column,$line"
        if {[info exists square_count($key)]} {
          incr square_count($key)
          set square_x($key) [expr {$square_x($key) + $x}]
          set square_y($key) [expr {$square_y($key) + $y}]
        } else {
          set square_count($key) 1
          set square_x($key) $x
          set square_y($key) $y
        }
      }
      foreach key [lsort -dictionary [array names square_count]] {
        if {$square_count($key) >= $threshold} {
          set x [expr {$square_x($key) / $square_count($key)}]
          set y [expr {$square_y($key) / $square_count($key)}]
          add_group $x $y $origin
        }
      }
    }

    # Greedy cover of the rows still out of reach: a group at the unreached point that reaches most of the others
    set missing [unreached]
    set before [llength $missing]
    while {[llength $missing] > 0} {
      set best {}
      set best_count 0
      foreach candidate $missing {
        set count 0
        foreach point $missing {
          if {[reaches {*}$candidate {*}$point]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best $candidate
        }
      }
      if {![add_group {*}$best reach]} {
        utl::error FLW 936 [format "No window for a spare group near (%.1f, %.1f)." {*}$best]
      }
      set missing [unreached]
    }

    utl::info FLW 937 [format "Spare group sites: lattice %d x %d at %.1f x %.1f um (%d off the rows), %d read-logic\
and %d motion-search cells, %d free row points, %d out of reach before the greedy cover." \
      $columns $lines $step_x $step_y $dropped [llength $read] [llength $searched] \
      [llength $points] $before]
  }

  # Groups numbered from the south in strips of half the lattice pitch, west to east within a strip
  proc order {} {
    variable groups
    variable core
    variable pitch
    set keyed {}
    foreach group $groups {
      lassign $group x y
      lappend keyed [list [expr {int(floor(($y - [lindex $core 1]) / ($pitch / 2)))}] $x $group]
    }
    set groups [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
  }

  proc build {} {
    variable block
    variable db
    variable groups
    variable rows
    variable ties
    variable row_spans
    variable row_height
    variable core
    set clock [[$block findBTerm clk] getNet]
    if {$clock eq "NULL"} {
      utl::error FLW 938 "The clock port clk has no net."
    }
    set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set dbu [$block getDbUnitsPerMicron]

    set number 0
    set area 0.0
    set origins [dict create lattice 0 search 0 read 0 reach 0]
    foreach group $groups {
      incr number
      lassign $group x y row left origin
      dict incr origins $origin
      set prefix [format "spare_g%03d" $number]

      # Cells row by row from the window's left edge, on the site grid and in the row's orientation
      foreach cells $rows index [list $row [expr {$row + 1}] [expr {$row + 2}]] {
        foreach span $row_spans($index) {
          if {[lindex $span 0] <= $left && [lindex $span 1] >= $left} {
            lassign $span span_left span_right orient row_origin bottom
          }
        }
        set position [expr {$row_origin + ceil(($left - $row_origin) / $site - 1e-6) * $site}]
        foreach cell $cells {
          set master [$db findMaster [master_of $cell]]
          set inst [odb::dbInst_create $block $master "${prefix}_$cell"]
          $inst setOrient $orient
          $inst setLocation [expr {int(round($position * $dbu))}] [expr {int(round($bottom * $dbu))}]
          $inst setPlacementStatus PLACED
          set position [expr {$position + [microns [$master getWidth]]}]
          set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
          if {[string match sdfrbp_* $cell]} {
            [$inst findITerm CLK] connect $clock
          }
        }
      }

      # Tie nets
      dict for {tie spec} $ties {
        lassign $spec net_name master pin loads
        set net [odb::dbNet_create $block "${prefix}_$net_name"]
        [[$block findInst "${prefix}_$tie"] findITerm $pin] connect $net
        foreach {cell load} $loads {
          [[$block findInst "${prefix}_$cell"] findITerm $load] connect $net
        }
        $net setDoNotTouch 1
      }

      # Gates and ties keep their size and place in repair, while the flop stays free for the tree builder
      foreach cell [concat {*}$rows] {
        if {![string match sdfrbp_* $cell]} {
          [$block findInst "${prefix}_$cell"] setDoNotTouch 1
        }
      }
    }

    # Every input tied or clocked, no tie over six loads
    foreach inst [$block getInsts] {
      if {![string match spare_g* [$inst getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          utl::error FLW 940 "Spare pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      if {[string match spare_g*_tie_* [$inst getName]] && ($loads < 1 || $loads > 6)} {
        utl::error FLW 940 "Tie cell [$inst getName] has $loads loads."
      }
    }

    set cells [expr {$number * [llength [concat {*}$rows]]}]
    utl::info FLW 939 [format "Added %d spare groups (%s), %d cells, %.1f um2." $number \
      [join [lmap {origin count} $origins { format "%d %s" $count $origin }] ", "] $cells $area]
  }
}

namespace eval ::spare {
  variable width [tcl::mathfunc::max {*}[lmap cells $rows {
    tcl::mathop::+ {*}[lmap cell $cells { width_of $cell }]
  }]]
  read_floorplan
  sample_rows
  measure_occupancy
  plan
  order
  build
}
