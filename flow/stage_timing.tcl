# Setup, hold, macro input hold and clock arrival of a stage behind the clock tree

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The platform's layer parasitics, unless a flow variant names its own
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# Worst and total negative slack over the endpoints that a report_checks call lists
proc slack_summary {args} {
  with_output_to_variable text {
    report_checks {*}$args -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
  }
  if {$worst eq ""} {
    return [format "%8s  %10s  %6s" none - -]
  }
  format "%8.3f  %10.3f  %6d" $worst $total $count
}

# Slack by clock and corner
puts [format "%-8s %-5s %-5s %8s  %10s  %6s" clock corner check worst total failing]
foreach clock {clk ft_clk cfg_clk} {
  foreach corner {slow fast} {
    puts [format "%-8s %-5s %-5s %s" $clock $corner setup [slack_summary -path_group $clock -corner $corner -path_delay max]]
    puts [format "%-8s %-5s %-5s %s" $clock $corner hold [slack_summary -path_group $clock -corner $corner -path_delay min]]
  }
}

# Hold into the macro data and address pins, by macro, with the delay cells and hold buffers that drive them
proc padding_cells {pins} {
  set count 0
  foreach pin $pins {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ([string match sg13g2_dly* [[$inst getMaster] getName]] || [string match hold* [$inst getName]])} {
        incr count
      }
    }
  }
  return $count
}

set macro_pins {}
puts ""
puts [format "%-40s %5s %8s %8s %8s" macro pins "slow" "fast" padding]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pattern {A_DIN* A_ADDR* B_ADDR*} {
    foreach pin [get_pins -quiet "[$inst getName]/$pattern"] {
      if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
        lappend pins $pin
      }
    }
  }
  set macro_pins [concat $macro_pins $pins]
  set worst {}
  foreach corner {slow fast} {
    lappend worst [lindex [slack_summary -to $pins -corner $corner -path_delay min] 0]
  }
  puts [format "%-40s %5d %8s %8s %8d" [string map {\\ ""} [$inst getName]] [llength $pins] {*}$worst [padding_cells $pins]]
}
puts "macro input hold, [llength $macro_pins] pins"
foreach corner {slow fast} {
  puts [format "%-5s %s" $corner [slack_summary -to $macro_pins -corner $corner -path_delay min]]
}

# Delay cells and hold buffers
set delay_cells 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dly* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "delay cells $delay_cells, hold buffers $hold_buffers"
puts ""

report_clock_latency -digits 3
report_clock_skew -digits 3
report_checks -corner slow -path_delay max -group_path_count 3
report_checks -corner fast -path_delay min -group_path_count 3
