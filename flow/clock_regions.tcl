# Clock regions: the parts of the core that the macro rows enclose
#
# Macros fall into rows by their vertical extent. Everything above the middle row is the north band, with the north
# row's gaps open to it. The middle row's gaps are the channel (the gap nearest the west) and the east column.
# Below the middle row the south band is cut at the channel's sides into a west, a channel and an east part, since a
# clock wire from one part to another must pass under the channel or round the south row's macros.

proc clock_region_setup {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  if {[llength $macros] == 0} {
    utl::error FLW 970 "No macros to find the clock regions by."
  }

  # Rows by overlap of vertical extent, south first
  set rows {}
  foreach box [lsort -real -index 1 $macros] {
    lassign $box xlo ylo xhi yhi
    set last [lindex $rows end]
    if {[llength $rows] > 0 && $ylo < [lindex $last 1]} {
      lset rows end [list [lindex $last 0] [expr {max([lindex $last 1], $yhi)}] [concat [lindex $last 2] [list $box]]]
    } else {
      lappend rows [list $ylo $yhi [list $box]]
    }
  }
  if {[llength $rows] != 3} {
    utl::error FLW 971 "Found [llength $rows] macro rows where the floorplan has three."
  }
  lassign [lindex $rows 1] middle_bottom middle_top middle_boxes

  # Gaps of the middle row, west to east, up to the core's east edge. Macros that stand a few microns apart (SB3 and
  # SB4) leave no room for cells between their halos, so a gap must be 50 um wide to count.
  set core [$block getCoreArea]
  set core_east [ord::dbu_to_microns [$core xMax]]
  set gaps {}
  set x [ord::dbu_to_microns [$core xMin]]
  foreach box [lsort -real -index 0 $middle_boxes] {
    if {[lindex $box 0] - $x > 50.0} {
      lappend gaps [list $x [lindex $box 0]]
    }
    set x [expr {max($x, [lindex $box 2])}]
  }
  if {$core_east - $x > 50.0} {
    lappend gaps [list $x $core_east]
  }
  if {[llength $gaps] != 2} {
    utl::error FLW 972 "Found [llength $gaps] gaps in the middle macro row where the floorplan has a channel and an east column."
  }

  set ::clock_region_middle [list $middle_bottom $middle_top]
  set ::clock_region_channel [lindex $gaps 0]
  set ::clock_region_east [lindex $gaps 1]
}

# Region of a point in microns
proc clock_region {x y} {
  if {![info exists ::clock_region_channel]} {
    clock_region_setup
  }
  lassign $::clock_region_middle middle_bottom middle_top
  lassign $::clock_region_channel channel_west channel_east
  if {$y >= $middle_top} {
    return north
  }
  if {$y >= $middle_bottom} {
    if {$x >= $channel_west && $x <= $channel_east} {
      return channel
    }
    if {$x >= [lindex $::clock_region_east 0]} {
      return east
    }
    return macro
  }
  if {$x < $channel_west} {
    return south_west
  }
  if {$x <= $channel_east} {
    return south_channel
  }
  return south_east
}

proc inst_clock_region {inst} {
  set box [$inst getBBox]
  clock_region [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Region of an instance's pin; a macro's pin lies on its edge, so it takes the region just outside that edge
proc iterm_clock_region {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_clock_region [$iterm getInst]]
  }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  foreach step {0 2 -2 5 -5} {
    set region [clock_region $x [expr {$y + $step}]]
    if {$region ne "macro"} {
      return $region
    }
  }
  return macro
}
