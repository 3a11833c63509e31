# Tie cells
#
# Synthesis leaves one tie cell for each constant, and the tied macro inputs (byte masks, BIST, delay select) are
# about two thousand pins. We give each group of up to six neighbouring loads its own tie cell beside them, which
# keeps within the fanout limit of 8 without a buffer tree and without one tie cell per pin. Groups of eight left
# the SRAM byte-mask pins 7 ps over their 0.38 ns slew limit at the fast corner once the rows held decap cells.

set block [ord::get_db_block]
set tie_loads 6
set made 0

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Loads in serpentine order over rows of 20 um, so that each group lies close together. A macro's pins are
  # grouped apart from the cells, because the cells still move in the later placement and would pull a shared
  # tie cell away from the fixed macro pins.
  set classes [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set owner [$iterm getInst]
      set class cells
      if {[[$owner getMaster] isBlock]} {
        set class [$owner getName]
      }
      lassign [pin_location $iterm] x y
      set row [expr {$y / [ord::microns_to_dbu 20.0]}]
      dict lappend classes $class [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
  }
  set count 0
  dict for {class keyed} $classes {
    incr count [llength $keyed]
  }
  if {$count <= $tie_loads} {
    continue
  }

  # Groups of up to six loads, closed early where the next load lies far from the group's first, since the
  # serpentine order also joins the end of one row to the far end of the next
  set reach [ord::microns_to_dbu 40.0]
  set groups {}
  dict for {class keyed} $classes {
    set loads [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set group {}
    foreach load $loads {
      if {[llength $group] > 0} {
        lassign [pin_location [lindex $group 0]] x0 y0
        lassign [pin_location $load] x y
        if {[llength $group] == $tie_loads || abs($x - $x0) + abs($y - $y0) > $reach} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $load
    }
    lappend groups $group
  }

  # The first group stays on the original cell
  set pin [[$output getMTerm] getName]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group$index"]
    set tied [odb::dbNet_create $block "[$net getName]_group$index"]
    [$tie findITerm $pin] connect $tied
    foreach load $group {
      $load disconnect
      $load connect $tied
    }
    lassign [pin_location [lindex $group 0]] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $tied setDoNotTouch 1
    incr made
  }
  lassign [pin_location [lindex $groups 0 0]] x y
  $inst setLocation $x $y

  # Repair would otherwise split the groups again, down to one tie cell for each pin
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}

utl::info FLW 931 "Added $made tie cells for groups of up to $tie_loads loads."
