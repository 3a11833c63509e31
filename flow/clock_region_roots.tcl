# Region roots of the main clock, ahead of the tree builder
#
# Each region of the core that the macro rows enclose gets a tree of its own, so that no branch crosses a macro row.
# Every sink on the clock's port net (registers, clock gates, macro clock pins) moves to a root buffer of its
# region's tree, and the root's output becomes a clock of its own for the builder alone, which then builds that
# tree over its sinks and balances the gated branches inside it as for a whole clock. The trunk from the port to the
# roots is built after the trees (flow/clock_trunk.tcl), which also removes these clocks.

source [file join [file dirname [info script]] clock_regions.tcl]

set block [ord::get_db_block]
set clock_net [$block findNet $::env(CLOCK_TRUNK_PORT)]
set period [get_property [get_clocks $::env(CLOCK_TRUNK_PORT)] period]

# Trees of the regions, from the flow settings as region=tree pairs
set ::clock_tree_of_region {}
foreach pair $::env(CLOCK_REGION_TREES) {
  lassign [split $pair =] region tree
  dict set ::clock_tree_of_region $region $tree
}

# Tree of a sink; with a fallback given, a sink in a region that no tree takes gets it instead of an error
proc sink_tree {iterm {fallback ""}} {
  set region [iterm_clock_region $iterm]
  if {![dict exists $::clock_tree_of_region $region]} {
    if {$fallback ne ""} {
      return $fallback
    }
    utl::error FLW 973 "[[$iterm getInst] getName] lies in clock region $region, which no tree takes."
  }
  dict get $::clock_tree_of_region $region
}

proc driven_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc middle_of {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
}

# A copied gate stands at the middle of its registers. Where that middle lies outside the tree's region (registers
# on both sides of a macro, for example), it stands at the register nearest the middle whose place is in the region.
proc place_copy {copy clock_pin tree sinks} {
  lassign [middle_of $sinks] x y
  set spots [list [list 0 $x $y]]
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sx sy
    lappend spots [list [expr {hypot($sx - $x, $sy - $y)}] $sx $sy]
  }
  foreach spot [lsort -real -index 0 $spots] {
    lassign $spot distance sx sy
    $copy setLocation [expr {int($sx)}] [expr {int($sy)}]
    $copy setPlacementStatus PLACED
    if {[sink_tree $clock_pin "none"] eq $tree} {
      return
    }
  }
  utl::error FLW 992 "No place in tree $tree's region for the copy [$copy getName]."
}

# Clock gates with registers in another tree
# A gate feeds its registers from its own tree. Where some of them stand in another tree's region (window rows read
# from strip-buffer pins across the middle macro row, for example), the gate is copied into that region, with the
# same enable and test enable, and those registers move to the copy, so that no gated branch crosses a macro row.
set copies 0
foreach iterm [driven_sinks $clock_net] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set own_tree [sink_tree $iterm]
  array unset strays
  foreach sink [driven_sinks [$output getNet]] {
    set tree [sink_tree $sink]
    if {$tree ne $own_tree} {
      lappend strays($tree) $sink
    }
  }
  foreach tree [array names strays] {
    set name "[$gate getName]_$tree"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    place_copy $copy [$copy findITerm [[$iterm getMTerm] getName]] $tree $strays($tree)
    set copy_net [odb::dbNet_create $block "${name}_clock"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $strays($tree) {
      $sink disconnect
      $sink connect $copy_net
    }
    incr copies
    utl::info FLW 975 "Copied clock gate [$gate getName] into tree $tree for [llength $strays($tree)] registers."
  }
}
global_connect

# Sinks of the port net by tree, the copied gates included
array unset sinks
foreach iterm [driven_sinks $clock_net] {
  lappend sinks([sink_tree $iterm]) $iterm
}

# One root buffer a tree, at the middle of its sinks
set ::clock_region_trees {}
foreach tree [lsort [array names sinks]] {
  lassign [middle_of $sinks($tree)] x y
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)] clock_root_$tree]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set tree_net [odb::dbNet_create $block clock_$tree]
  $tree_net setSigType CLOCK
  foreach iterm $sinks($tree) {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$root findITerm X] connect $tree_net
  [$root findITerm A] connect $clock_net
  global_connect

  create_clock -name clock_$tree -period $period [get_pins clock_root_$tree/X]
  lappend ::clock_region_trees $tree
  utl::info FLW 974 [format "Clock tree %s: %d sinks on the port net, root at (%.0f, %.0f) um." $tree \
    [llength $sinks($tree)] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The trunk from the port to the roots is the block's own
set_cts_config -skip_nets $::env(CLOCK_TRUNK_PORT)
