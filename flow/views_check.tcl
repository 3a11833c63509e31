# A Liberty model read back on its own, with a few arcs and its clock-to-output against slower corners' models

read_liberty $::env(MODEL)

# A top with the block as its only instance, every port wired straight through
set cell [lindex [get_lib_cells */oropesa_isp] 0]
set names {}
set declarations {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names [get_name $port]
  lappend declarations "  [dict get {input input output output bidirect inout} [sta::liberty_port_direction $port]] $range[get_name $port];"
}
$ports finish
set wrapper [file rootname $::env(REPORT)]_top.v
set file [open $wrapper w]
puts $file "module views_check_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  oropesa_isp block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_check_top
puts "ports [llength [get_ports *]]: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# One input and one output of each clock
# The clocks are propagated, as they will be at the chip, because with ideal clocks the timer takes the block's own
# clock tree off every arc.
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name ft_clk -period 7.518 [get_ports ft_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set probes {clk pix_valid rgb_valid ft_clk ft_in_valid ft_out_valid cfg_clk cfg_req cfg_ack}
foreach {clock input output} $probes {
  set_input_delay 0 -clock $clock [get_ports $input]
  set_output_delay 0 -clock $clock [get_ports $output]
}
set_load 0.020 [all_outputs]

# Arcs
proc path_end {delay args} {
  set found [lindex [find_timing_paths -path_delay $delay {*}$args] 0]
  if {$found eq ""} {
    error "no $delay path $args"
  }
  return $found
}

set report [open $::env(REPORT) w]
puts [format "%-28s %8s %8s %8s %8s" "clock output / input" "late" "early" "setup" "hold"]
foreach {clock input output} $probes {
  set late [sta::time_sta_ui [[path_end max -to [get_ports $output]] data_arrival_time]]
  set early [sta::time_sta_ui [[path_end min -to [get_ports $output]] data_arrival_time]]
  set setup [sta::time_sta_ui [[path_end max -from [get_ports $input]] margin]]
  set hold [sta::time_sta_ui [[path_end min -from [get_ports $input]] margin]]
  puts [format "%-28s %8.3f %8.3f %8.3f %8.3f" "$clock $output / $input" $late $early $setup $hold]
  puts $report "clock-to-output $output $late"
}
close $report

report_checks -path_delay max -to [get_ports rgb_valid] -fields {slew cap}
report_checks -path_delay min -from [get_ports pix_valid] -fields {slew cap}

# Every clock-to-output must be below the one of each slower corner's model
set failed 0
foreach slower $::env(SLOWER) {
  set file [open $slower]
  set before {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^clock-to-output (\S+) (\S+)$} $line -> port delay]} {
      dict set before $port $delay
    }
  }
  close $file
  foreach {clock input output} $probes {
    set own [sta::time_sta_ui [[path_end max -to [get_ports $output]] data_arrival_time]]
    if {![dict exists $before $output]} {
      puts "FAIL: $slower has no clock-to-output of $output"
      set failed 1
    } elseif {$own >= [dict get $before $output]} {
      puts [format "FAIL: %s clock-to-output %.3f ns is not below %.3f ns of %s" $output $own [dict get $before $output] $slower]
      set failed 1
    } else {
      puts [format "%s clock-to-output %.3f ns, below %.3f ns of %s" $output $own [dict get $before $output] [file tail $slower]]
    }
  }
}
if {$failed} {
  exit 1
}
