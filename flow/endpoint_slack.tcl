# Setup endpoints below a slack limit at one corner, and the read slack of every SRAM, on given parasitics

source [file join [file dirname [info script]] timing_session.tcl]

# Endpoints, worst path each
set limit $::env(SLACK_LIMIT)
set count 0
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set start [get_property $path startpoint]
  set start_clock [get_property $path startpoint_clock]
  puts [format "endpoint %9.4f %s %s %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] \
    [get_full_name $start] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]]
  incr count
}
puts "endpoints below $limit ns: $count"

# SRAM reads: the worst path from each macro's read data to its capture register
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set pins [get_pins -quiet $name/*_DOUT*]
  if {[llength $pins] == 0} {
    error "no read data pins on $name"
  }
  set paths [sta::find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no read path from $name"
  }
  set path [lindex $paths 0]
  puts [format "sram_read %-48s %9.4f %s" $name [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

# Worst setup slack of each named class of path, whatever its slack
proc worst_slack {args} {
  set paths [sta::find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  format "%.4f" [expr {[[lindex $paths 0] slack] * 1e9}]
}

set clock_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend clock_gates [get_pins [get_full_name $cell]/GATE]
}
set best_registers [get_cells -hierarchical {u_motion_search.u_best_update.*}]
foreach {label arguments} [list \
    "best-candidate update" [list -to $best_registers] \
    "clock-gate enables" [list -to $clock_gates] \
    "AXI inputs" [list -from [get_ports axi_*]] \
    "AXI outputs" [list -to [get_ports axi_*]] \
    "pixel input" [list -from [get_ports pix_*]] \
    "pixel ready" [list -to [get_ports pix_*]] \
    "RGB and IR outputs" [list -to [get_ports {rgb_* ir_*}]] \
    "RGB and IR ready" [list -from [get_ports {rgb_* ir_*}]] \
    "ft_clk" [list -path_group ft_clk] \
    "cfg_clk" [list -path_group cfg_clk]] {
  puts [format "class_worst %9s %s" [worst_slack {*}$arguments] $label]
}
