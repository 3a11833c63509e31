# Setup slack of the best register's load and compare paths, and room for the late change around the best-candidate logic

# Design at the slow corner
source [file join [file dirname [info script]] timing_session.tcl]
report_worst_slack -max -digits 3

# Best-candidate registers and engine 0's SAD registers
set best_sad_registers [get_cells -quiet u_motion_search.u_best_update.best_sad*]
set best_tag_registers [get_cells -quiet u_motion_search.u_best_update.best_tag*]
set engine_registers [get_cells -quiet {u_motion_search.g_engine*.u_sad_engine.running_sad*}]
set engine0_registers {}
foreach register $engine_registers {
  if {[string match {*g_engine\[0\]*} [get_full_name $register]]} {
    lappend engine0_registers $register
  }
}
# The tag's centre flag only selects the load, so synthesis keeps 7 of the 8 best_tag bits
if {[llength $best_sad_registers] != 14 || [llength $engine0_registers] != 14 || [llength $best_tag_registers] == 0} {
  error "expected 14 best_sad and 14 engine 0 SAD registers and some best_tag registers, found\
         [llength $best_sad_registers], [llength $engine0_registers] and [llength $best_tag_registers]"
}

proc data_pin {register} {
  get_pins -of_objects $register -filter "lib_pin_name == D"
}

proc output_pin {register} {
  get_pins -of_objects $register -filter "lib_pin_name == Q"
}

proc bit_of {cell} {
  regexp {\[([0-9]+)\][^\[]*$} [get_full_name $cell] -> bit
  return $bit
}

set best_sad_d [lmap register $best_sad_registers { data_pin $register }]
set best_d [concat $best_sad_d [lmap register $best_tag_registers { data_pin $register }]]

# Load path, bit by bit
# Synthesis merged the threshold with engine 0's winner data, so the load path is the path of fewest stages from
# engine 0's SAD bit to the same bit of best_sad. Every longer path between the two runs through the compares.
set best_sad_by_bit {}
foreach register $best_sad_registers {
  dict set best_sad_by_bit [bit_of $register] $register
}
set load_paths {}
foreach register $engine0_registers {
  set bit [bit_of $register]
  set target [data_pin [dict get $best_sad_by_bit $bit]]
  set shortest ""
  foreach path [sta::find_timing_paths -from [output_pin $register] -to $target -path_delay max \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    if {$shortest eq "" || [llength $points] < [llength [lindex $shortest 1]]} {
      set shortest [list [expr {[$path slack] * 1e9}] [lmap point $points { get_property $point pin }] \
                      [lmap point $points { get_property $point arrival }]]
    }
  }
  if {$shortest eq ""} {
    error "no path from [get_full_name $register] to best_sad bit $bit"
  }
  dict set load_paths $bit $shortest
}

puts "load path, engine 0 SAD to best_sad, slow corner"
puts [format "%4s %8s %7s  %s" bit slack stages cells]
set worst_load ""
foreach bit [lsort -integer [dict keys $load_paths]] {
  lassign [dict get $load_paths $bit] slack pins
  set cells [lsort -unique [lmap pin [lrange $pins 1 end-1] { file dirname [get_full_name $pin] }]]
  puts [format "%4d %8.3f %7d  %s" $bit $slack [expr {[llength $pins] - 1}] $cells]
  if {$worst_load eq "" || $slack < [lindex $worst_load 1]} {
    set worst_load [list $bit $slack]
  }
}
lassign $worst_load bit slack
puts [format "worst load path: bit %d, %.3f ns" $bit $slack]
lassign [dict get $load_paths $bit] slack pins arrivals
foreach pin $pins arrival $arrivals {
  puts [format "  %8.3f  %s" $arrival [get_full_name $pin]]
}
report_checks -from [lindex $pins 0] {*}[concat {*}[lmap pin [lrange $pins 1 end-1] { list -through $pin }]] \
  -to [lindex $pins end] -path_delay max -format full -digits 3

# Compare path
puts ""
puts "compare path, any engine SAD or best_sad to best_sad, slow corner"
report_checks -from [concat [lmap register $engine_registers { output_pin $register }] \
                       [lmap register $best_sad_registers { output_pin $register }]] \
  -to $best_sad_d -path_delay max -format full -digits 3
puts "worst setup into best_sad and best_tag from any start"
report_checks -to $best_d -path_delay max -format end -digits 3

# Best-candidate logic
# Its combinational cells carry no name of their own after synthesis, so they are found as the fan-in of the best
# registers' data pins, back to the registers that feed it.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set logic [concat $best_sad_registers $best_tag_registers]
foreach cell [get_fanin -to $best_d -flat -only_cells] {
  if {![dict exists $registers [get_full_name $cell]]} {
    lappend logic $cell
  }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Bounding box, centroid and area of a group of cells, in um
proc footprint {cells} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  set x_sum 0.0
  set y_sum 0.0
  set area 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x_low [expr {min($x_low, [$box xMin] / double($micron))}]
    set y_low [expr {min($y_low, [$box yMin] / double($micron))}]
    set x_high [expr {max($x_high, [$box xMax] / double($micron))}]
    set y_high [expr {max($y_high, [$box yMax] / double($micron))}]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set area [expr {$area + [$box getDX] * [$box getDY] / double($micron) / $micron}]
  }
  list $x_low $y_low $x_high $y_high [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}] $area
}

puts ""
puts [format "%-30s %6s %9s %-32s %-20s" group cells "area um2" "bounding box" centroid]
foreach {label cells} [list "best-candidate logic" $logic "best_sad registers" $best_sad_registers \
                         "engine 0 SAD registers" $engine0_registers] {
  lassign [footprint $cells] x_low y_low x_high y_high x_centre y_centre area
  puts [format "%-30s %6d %9.1f %-32s %-20s" $label [llength $cells] $area \
          [format "(%.1f %.1f) (%.1f %.1f)" $x_low $y_low $x_high $y_high] [format "(%.1f %.1f)" $x_centre $y_centre]]
}
lassign [footprint $logic] x_low y_low x_high y_high x_centre y_centre

# Density and free sites round the centroid
# Fill and decap cells (class CORE SPACER) are counted as free, because an ECO placement may take their sites.
proc overlap {box x_low y_low x_high y_high micron} {
  set dx [expr {min([$box xMax] / double($micron), $x_high) - max([$box xMin] / double($micron), $x_low)}]
  set dy [expr {min([$box yMax] / double($micron), $y_high) - max([$box yMin] / double($micron), $y_low)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight] / double($micron) / $micron}]
puts ""
puts [format "%-10s %10s %10s %8s %11s %11s" "box round" "row um2" "cells um2" density "free sites" "spacers"]
foreach size {60 120} {
  set x_low [expr {$x_centre - $size / 2.0}]
  set y_low [expr {$y_centre - $size / 2.0}]
  set x_high [expr {$x_centre + $size / 2.0}]
  set y_high [expr {$y_centre + $size / 2.0}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $x_low $y_low $x_high $y_high $micron]}]
  }
  set cell_area 0.0
  set spacers 0
  foreach inst [$block getInsts] {
    set covered [overlap [$inst getBBox] $x_low $y_low $x_high $y_high $micron]
    if {$covered == 0.0} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr spacers
    } else {
      set cell_area [expr {$cell_area + $covered}]
    }
  }
  puts [format "%-10s %10.1f %10.1f %7.1f%% %11d %11d" "${size} um" $row_area $cell_area \
          [expr {100.0 * $cell_area / $row_area}] [expr {int(($row_area - $cell_area) / $site_area)}] $spacers]
}
