# Pins by edge
#
# Each interface sits on the edge of the architecture's floorplan, beside the band or gap that holds its logic:
# the pixel input and the main clock face the north band from the west, the register port and test pins the south
# band, RGB and IR the two bands from the east, and the feedthrough and AXI pins the gaps of the north and south rows.

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Pin places
# A layout that keeps another's pins exactly names a file of that layout's pin places (PIN_PLACES). Each pin is
# placed there, and the placer then leaves them as they are.
if {[info exists ::env(PIN_PLACES)]} {
  set places_file [open $::env(PIN_PLACES)]
  set placed 0
  foreach line [split [read $places_file] "\n"] {
    if {[llength $line] != 6 || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $places_file
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 946 "$placed pins placed from $::env(PIN_PLACES), for $signals signal ports."
  }
  return
}

# Bands and gaps from the placed macros, clear of their keep-outs
set clear 12.0
lassign [box_microns [unit_macro u_strip_buf 0]] north_west_left north_row_bottom north_west_right
lassign [box_microns [unit_macro u_strip_buf 1]] north_gap_right
lassign [box_microns [unit_macro u_ref_rows 0]] - middle_row_bottom - middle_row_top
lassign [box_microns [unit_macro u_ref_rows 1]] - - south_west_right south_row_top
lassign [box_microns [unit_macro u_ir_diff 0]] south_gap_right

set north_band "[expr {$middle_row_top + $clear}]-[expr {$north_row_bottom - $clear}]"
set south_band "[expr {$south_row_top + $clear}]-[expr {$middle_row_bottom - $clear}]"
set north_gap "[expr {$north_west_right + $clear}]-[expr {$north_gap_right - $clear}]"
set south_gap "[expr {$south_west_right + $clear}]-[expr {$south_gap_right - $clear}]"

# Pin order
# A layout that must wire like another names a file of that layout's pins, edge by edge in ascending position
# (PIN_ORDER). Each region's pins are then kept together in that order; without the file the placer orders them.
set ::pin_rank {}
if {[info exists ::env(PIN_ORDER)]} {
  set order_file [open $::env(PIN_ORDER)]
  foreach line [split [read $order_file] "\n"] {
    if {[llength $line] == 2 && [string index $line 0] ne "#"} {
      dict set ::pin_rank [lindex $line 1] [dict size $::pin_rank]
    }
  }
  close $order_file
}

proc constrain {region names} {
  if {[dict size $::pin_rank] == 0} {
    set_io_pin_constraint -pin_names $names -region $region
    return
  }
  foreach name $names {
    if {![dict exists $::pin_rank $name]} {
      utl::error FLW 945 "Pin $name has no place in $::env(PIN_ORDER)."
    }
  }
  set ordered [lsort -command {apply {{a b} {
    expr {[dict get $::pin_rank $a] - [dict get $::pin_rank $b]}
  }}} $names]
  set_io_pin_constraint -pin_names $ordered -region $region -group -order
}

# West
constrain left:$north_band [ports pix_* clk rst_n]
constrain left:$south_band [ports cfg_* scan_* test_mode]

# East
constrain right:$north_band [ports rgb_*]
constrain right:$south_band [ports ir_*]

# North and south gaps
constrain top:$north_gap [ports ft_in_* ft_clk ft_rst_n]
constrain bottom:$south_gap [ports axi_* ft_out_*]
