# Macro rows of the architecture's floorplan
#
# Three rows of three macros, each facing its pins into a logic band. The west column leaves
# the vertical channel at x 784 to 1024 (1240 in the south row) from the core's west edge, unless
# the flow settings give other offsets (MACRO_CHANNEL_LEFT, MACRO_CHANNEL_RIGHT, MACRO_SOUTH_GAP_RIGHT).
# The middle row may open a second channel between its two strip buffers (MACRO_MIDDLE_CHANNEL_RIGHT,
# MACRO_MIDDLE_PAIR_GAP).

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

source [file join [file dirname [info script]] macros.tcl]

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Row heights
set strip [unit_macro u_strip_buf 0]
set tall [ord::dbu_to_microns [[$strip getMaster] getHeight]]
set wide [ord::dbu_to_microns [[$strip getMaster] getWidth]]
set fetch [unit_macro u_ir_diff 0]
set fetch_wide [ord::dbu_to_microns [[$fetch getMaster] getWidth]]

# The two logic bands are of equal height
set band [expr {($core_top - $core_bottom - 3 * $tall) / 2}]
set north_row [expr {$core_top - $tall}]
set middle_row [expr {$core_bottom + $tall + $band}]
set south_row $core_bottom
proc offset {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set channel_left [expr {$core_left + [offset MACRO_CHANNEL_LEFT 784.0]}]
set channel_right [expr {$core_left + [offset MACRO_CHANNEL_RIGHT 1024.0]}]
set south_gap_right [expr {$core_left + [offset MACRO_SOUTH_GAP_RIGHT 1240.0]}]
set middle_channel_right [expr {$core_left + [offset MACRO_MIDDLE_CHANNEL_RIGHT [offset MACRO_CHANNEL_RIGHT 1024.0]]}]

# Side by side, two 1024x64 macros put their Metal1 to Metal4 obstructions closer than the spacing rules allow, and two
# 512x32 macros their n-wells and buried n-layers of different nets, so each pair stands a few microns apart.
set pair_gap 4.8
set middle_pair_gap [offset MACRO_MIDDLE_PAIR_GAP $pair_gap]

# North row, pins down
place_at $strip $core_left $north_row R0
place_at [unit_macro u_strip_buf 1] $channel_right $north_row R0
place_at [unit_macro u_strip_buf 2] [expr {$channel_right + $wide + $pair_gap}] $north_row R0

# Middle row, reference rows facing south and strip buffers facing north
place_at [unit_macro u_ref_rows 0] $core_left $middle_row R0
place_at [unit_macro u_strip_buf 3] $middle_channel_right $middle_row MX
place_at [unit_macro u_strip_buf 4] [expr {$middle_channel_right + $wide + $middle_pair_gap}] $middle_row MX

# South row, pins up
place_at [unit_macro u_ref_rows 1] $core_left $south_row MX
place_at $fetch $south_gap_right $south_row MX
place_at [unit_macro u_ir_diff 1] [expr {$south_gap_right + $fetch_wide + $pair_gap}] $south_row MX

# Keep-outs
# A hard blockage 10 um round each macro keeps cells off its edges, and the pin edge gets the same, so the read
# capture flops can sit right at the pins. A soft blockage over the middle row's channel keeps it free for the
# buses that run between the bands, while buffers can still be placed there.
set halo 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

set channel [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$channel_left + $halo}]] \
  [ord::microns_to_dbu $middle_row] [ord::microns_to_dbu [expr {$middle_channel_right - $halo}]] \
  [ord::microns_to_dbu [expr {$middle_row + $tall}]]]
$channel setSoft

if {$middle_pair_gap > 2 * $halo} {
  set second_left [expr {$middle_channel_right + $wide + $halo}]
  set second [odb::dbBlockage_create $block [ord::microns_to_dbu $second_left] [ord::microns_to_dbu $middle_row] \
    [ord::microns_to_dbu [expr {$second_left + $middle_pair_gap - 2 * $halo}]] \
    [ord::microns_to_dbu [expr {$middle_row + $tall}]]]
  $second setSoft
}

source [file join [file dirname [info script]] capture_regions.tcl]
