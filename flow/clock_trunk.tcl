# Trunk of the main clock from its port to the region roots, then the roots balanced, then the block's repair
#
# The trunk runs from the clock port along the north band to a junction above the channel, and from there to each
# root: straight to those in the north band, and down the channel to those in the south band, so that no trunk net
# needs to cross a macro. Its nets get double width and spacing. The regions' trees differ in depth, so each root
# that the clock reaches early is padded with buffers at its input until its registers' mean arrival meets the
# latest tree's.

source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] clock_pads.tcl]

set block [ord::get_db_block]
set port_net [$block findNet $::env(CLOCK_TRUNK_PORT)]

# The builder's region clocks go; the port's clock reaches every register again
set roots [region_roots]
foreach root $roots {
  delete_clock [get_clocks clock_[tree_name $root]]
}

# Non-default rule of the trunk
create_ndr -name clock_trunk -width {Metal3 *2 Metal4 *2} -spacing {Metal3 *2 Metal4 *2}

# One trunk buffer at a place, driven from a net; returns its output net
proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::clock_trunk_nets [$net getName]
  return $net
}

# Buffers along a way of straight legs through the given points, at most the trunk spacing apart; returns the last
# net
proc trunk_way {name points input_net} {
  set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]
  set legs {}
  set length 0
  for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
    lassign [lrange $points $index [expr {$index + 3}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set steps [expr {int(ceil(double($length) / $spacing))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {double($length) * $step / $steps}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$along <= $leg_length} {
        set share [expr {$leg_length > 0 ? $along / $leg_length : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# Junctions above and below the channel
clock_region_setup
lassign $::clock_region_middle middle_bottom middle_top
lassign $::clock_region_channel channel_west channel_east
set channel_x [ord::microns_to_dbu [expr {($channel_west + $channel_east) / 2}]]
set offset [ord::microns_to_dbu 40]
set north_y [expr {[ord::microns_to_dbu $middle_top] + $offset}]
set south_y [expr {[ord::microns_to_dbu $middle_bottom] - $offset}]

# Port to the north junction
set ::clock_trunk_nets {}
set bterm [lindex [$port_net getBTerms] 0]
set box [$bterm getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$box xMin], [$core xMin] + $offset / 2)}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set loads [lmap root $roots { $root findITerm A }]
foreach load $loads {
  $load disconnect
}
set net [trunk_buffer clock_trunk_port $port_x $port_y $port_net]
set net [trunk_way clock_trunk_west [list $port_x $port_y $channel_x $port_y $channel_x $north_y] $net]
set junction_net [trunk_buffer clock_trunk_junction $channel_x $north_y $net]

# Junction to each root, down the channel for those below it
foreach root $roots {
  lassign [inst_middle $root] root_x root_y
  set name [tree_name $root]
  if {$root_y < [ord::microns_to_dbu $middle_bottom]} {
    set points [list $channel_x $north_y $channel_x $south_y $root_x $south_y $root_x $root_y]
  } else {
    set points [list $channel_x $north_y $root_x $north_y $root_x $root_y]
  }
  [$root findITerm A] connect [trunk_way clock_trunk_$name $points $junction_net]
}
global_connect
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
utl::info FLW 977 "Built the clock trunk with [llength $::clock_trunk_nets] buffers."

# Trunk arrivals before padding
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net $::clock_trunk_nets {
  set name [string range $net 0 end-4]
  set inst [$block findInst $name]
  lassign [inst_middle $inst] x y
  utl::info FLW 983 [format "Trunk buffer %s at (%.0f, %.0f) um: input %.3f ns, output %.3f ns." $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property [get_pins $name/A] arrival_max_rise] \
    [get_property [get_pins $name/X] arrival_max_rise]]
}

# Early roots padded on placement parasitics; the global route's parasitics correct them again
balance_roots $roots placement
detailed_placement
report_trees $roots

source [file join [file dirname [info script]] post_cts.tcl]
