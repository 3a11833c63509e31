# Tie cells
#
# Synthesis leaves one tie cell for each constant, and the tied macro inputs (byte masks, BIST, delay select) are
# about two thousand pins. We give each group of up to eight neighbouring loads its own tie cell, which meets the
# fanout limit of 8 without a buffer tree and without one tie cell per pin.

set block [ord::get_db_block]
set tie_loads 8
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

  # Loads in serpentine order over rows of 20 um, so that each group lies close together
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      set row [expr {$y / [ord::microns_to_dbu 20.0]}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
  }
  if {[llength $keyed] <= $tie_loads} {
    continue
  }
  set loads [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # The first group stays on the original cell
  set pin [[$output getMTerm] getName]
  for {set first $tie_loads} {$first < [llength $loads]} {incr first $tie_loads} {
    set group [lrange $loads $first [expr {$first + $tie_loads - 1}]]
    set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group$first"]
    set tied [odb::dbNet_create $block "[$net getName]_group$first"]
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

  # Repair would otherwise split the groups again, down to one tie cell for each pin
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}

utl::info FLW 931 "Added $made tie cells for groups of up to $tie_loads loads."
