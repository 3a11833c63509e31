# Delays of clock nets and the arrivals below them, on given parasitics (the timing session of a final DEF) or, where
# SPEF is empty and STAGE names a layout database, on that stage's placement estimate as the tree builder saw it. The
# layout tool must run the second kind, since only it reads the flow's databases.
#
# NETS: net names, or instance names standing for the nets on their outputs. CHILDREN=1 also reports the nets driven
# by each net's loads. For each net: its driver's cell delay, the parasitics (report_net), and for each load pin the
# arrival, the wire delay from the driver's output and the slew; where a load is a tree cell that drives registers,
# their count and earliest, mean and latest arrival. Rise arrivals, late, as flow/clock_arrivals.tcl takes them. A
# figure that cannot be had stops the script.

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source [file join [file dirname [info script]] timing_session.tcl]
  set parasitics_source "parasitics $::env(SPEF)"
  set report_corner ""
} else {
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
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
  set parasitics_source "placement estimate of $::env(STAGE)"
  set report_corner "-corner slow"
}
set block [ord::get_db_block]

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Registers of any clock; a register's pin on a clock net is its clock pin
set register_insts [dict create]
foreach cell [all_registers] {
  dict set register_insts [string map {[ \\[ ] \\]} [get_name $cell]] 1
}

proc register_clock_pins {net} {
  global register_insts
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $register_insts [[$iterm getInst] getName]]} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

# Nets asked for, then their children
set nets {}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is neither a net nor an instance of the layout"
    }
    set net [inst_output_net $inst]
    if {$net eq ""} {
      error "instance $name drives no net"
    }
    puts "$name is an instance: its output net is [$net getName]"
  }
  if {$net ni $nets} {
    lappend nets $net
  }
}
if {[info exists ::env(CHILDREN)] && $::env(CHILDREN) eq "1"} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set child [inst_output_net [$iterm getInst]]
        if {$child ne "" && $child ni $nets} {
          lappend nets $child
        }
      }
    }
  }
}

puts "Clock nets on the $parasitics_source"
foreach net $nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "net [$net getName] has no driving instance pin"
  }
  set driver_inst [$driver getInst]
  set driver_pin [iterm_pin $driver]
  set out_arrival [pin_value $driver_pin arrival_max_rise]
  set input [$driver_inst findITerm A]
  if {$input eq "NULL"} {
    set input [$driver_inst findITerm CLK]
  }
  set cell_delay -
  if {$input ne "NULL"} {
    set cell_delay [format %.3f [expr {$out_arrival - [pin_value [iterm_pin $input] arrival_max_rise]}]]
  }
  lassign [$driver getAvgXY] found dx dy
  puts ""
  puts [format "net %s: driver %s (%s) at %s %s um, output arrival %.3f ns, cell delay %s ns" [$net getName] \
    [get_full_name $driver_pin] [[$driver_inst getMaster] getName] [um $dx] [um $dy] $out_arrival $cell_delay]
  report_net {*}$report_corner -digits 4 [$net getName]
  puts [format "  %-50s %8s %8s %9s %9s %9s %6s %9s %9s %9s" load "x um" "y um" arrival wire slew regs earliest mean latest]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [iterm_pin $iterm]
    set arrival [pin_value $pin arrival_max_rise]
    set slew [pin_value $pin slew_max_rise]
    lassign [$iterm getAvgXY] found x y
    set below ""
    if {![dict exists $register_insts [[$iterm getInst] getName]]} {
      set below [inst_output_net [$iterm getInst]]
    }
    set register_text [format "%6s %9s %9s %9s" - - - -]
    if {$below ne ""} {
      set values {}
      foreach register_pin [register_clock_pins $below] {
        lappend values [pin_value $register_pin arrival_max_rise]
      }
      if {[llength $values] > 0} {
        set register_text [format "%6d %9.3f %9.3f %9.3f" [llength $values] [tcl::mathfunc::min {*}$values] \
          [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
      }
    }
    puts [format "  %-50s %8s %8s %9.3f %9.3f %9.3f %s" [get_full_name $pin] [um $x] [um $y] $arrival \
      [expr {$arrival - $out_arrival}] $slew $register_text]
  }
}
