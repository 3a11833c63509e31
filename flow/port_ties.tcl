# Tie cells of constant output ports
#
# Synthesis drives the fixed AXI fields from the same tie cells as the tied macro pins, and a port is no pin that the
# tie grouping at placement can move, so one tie cell drives twenty ports at the south edge and eight macro pins far
# away. We give every port a tie cell of its own beside its pin, since outputs that share a net are shorted together
# at the chip.

set block [ord::get_db_block]
set port_loads 1
set made 0

foreach tie [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName]]} {
    continue
  }
  set output [lindex [$tie getITerms] 0]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    continue
  }

  # Ports in order along the edge
  set keyed {}
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box yMin]}] $port]
  }
  set ports [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]

  for {set first 0} {$first < [llength $ports]} {incr first $port_loads} {
    set group [lrange $ports $first [expr {$first + $port_loads - 1}]]
    set name "[$tie getName]_ports$first"
    set cell [odb::dbInst_create $block [$tie getMaster] $name]
    set tied [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm [[$output getMTerm] getName]] connect $tied

    set x 0
    set y 0
    foreach port $group {
      $net setDoNotTouch 0
      $port disconnect
      $port connect $tied
      set box [$port getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $tied setDoNotTouch 1
    incr made
  }
  $net setDoNotTouch 1
}

utl::info FLW 975 "Added $made tie cells for constant output ports."
