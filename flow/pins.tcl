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

# West
set_io_pin_constraint -pin_names [ports pix_* clk rst_n] -region left:$north_band
set_io_pin_constraint -pin_names [ports cfg_* scan_* test_mode] -region left:$south_band

# East
set_io_pin_constraint -pin_names [ports rgb_*] -region right:$north_band
set_io_pin_constraint -pin_names [ports ir_*] -region right:$south_band

# North and south gaps
set_io_pin_constraint -pin_names [ports ft_in_* ft_clk ft_rst_n] -region top:$north_gap
set_io_pin_constraint -pin_names [ports axi_* ft_out_*] -region bottom:$south_gap
