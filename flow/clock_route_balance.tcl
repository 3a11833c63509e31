# One round of the main clock's balance on the routed layout
#
# Placement estimates price the trees' long upper wires otherwise than extraction does, so whole branches come out
# up to 0.2 ns early on the routed layout. Each round takes the registers' arrivals on the sign-off's extraction at
# the slow corner (ARRIVALS, written by flow/clock_arrivals.tcl), walks each region's tree from its root down, and
# pads the input of every large branch whose registers are all early against the latest register by more than the
# tolerance, the highest such branch first. Small branches are left alone: padded by the hundred, their pads' delays
# on estimates missed their extracted ones by up to twice, and the spread grew. Fill and decap cells beside a pad make
# room, only the pads are placed, the changed nets are routed again and the gaps filled.

source [file join [file dirname [info script]] clock_pads.tcl]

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
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Register arrivals on extraction
set ::arrival [dict create]
set file [open $::env(ARRIVALS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name x y value
  dict set ::arrival $name $value
}
close $file
if {[dict size $::arrival] == 0} {
  utl::error FLW 990 "No register arrivals in $::env(ARRIVALS)."
}
set ::latest [tcl::mathfunc::max {*}[dict values $::arrival]]

# Clock pin through which a tree cell takes the clock, and the cell's output net
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Earliest and latest arrival and count of the registers below each tree cell, and its tree cells below
proc walk {inst} {
  set earliest 1e9
  set latest -1e9
  set count 0
  set children {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::arrival [$load getName]]} {
      set value [dict get $::arrival [$load getName]]
      set earliest [expr {min($earliest, $value)}]
      set latest [expr {max($latest, $value)}]
      incr count
    } elseif {![[$load getMaster] isBlock] && [output_net $load] ne ""
              && [[$iterm getMTerm] getName] in {A CLK}} {
      lassign [walk $load] below_earliest below_latest below_count
      if {$below_count > 0} {
        set earliest [expr {min($earliest, $below_earliest)}]
        set latest [expr {max($latest, $below_latest)}]
        incr count $below_count
        lappend children $load
      }
    }
  }
  set ::branches([$inst getName]) [list $earliest $latest $count $children]
  list $earliest $latest $count
}

# Highest branches whose every register is early
proc early_branches {inst} {
  lassign $::branches([$inst getName]) earliest latest count children
  set early [expr {$::latest - $latest}]
  if {$early > $::env(CLOCK_BRANCH_TOLERANCE) && $count >= $::env(CLOCK_BRANCH_REGISTERS)} {
    return [list $inst $early]
  }
  set found {}
  foreach child $children {
    lappend found {*}[early_branches $child]
  }
  return $found
}

proc pad_branch {inst cell} {
  lassign [inst_middle $inst] x y
  insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/[[[clock_input $inst] getMTerm] getName]"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_branch \
    -net_name clock_pad_branch_net
}

proc unpad_branch {inst} {
  set input [clock_input $inst]
  set pad_net [$input getNet]
  set pad [[driver_of_net $pad_net] getInst]
  set before [[$pad findITerm A] getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $before
}

# Register below a branch, to time the pads' trials at
proc first_register {inst} {
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::arrival [[$iterm getInst] getName]]} {
      return "[[$iterm getInst] getName]/CLK"
    }
  }
  first_register [lindex $::branches([$inst getName]) 3 0]
}

set roots [region_roots]
foreach root $roots {
  walk $root
}
set found 0
foreach root $roots {
  incr found [lindex $::branches([$root getName]) 2]
}
if {$found < [dict size $::arrival]} {
  utl::error FLW 991 "The trees reach $found of the [dict size $::arrival] registers with arrivals."
}
set early {}
foreach root $roots {
  lappend early {*}[early_branches $root]
}
utl::info FLW 987 [format "Latest register at %.3f ns; %d branches early by more than %.3f ns." $::latest \
  [expr {[llength $early] / 2}] $::env(CLOCK_BRANCH_TOLERANCE)]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {[llength $early] > 0} {
  # Pads for each early branch, by the pads' delays on estimates
  estimate_parasitics -placement
  set padded 0
  set pads {}
  set touched {}
  foreach {inst shortfall} $early {
    set register [first_register $inst]
    set base [get_property [get_pins $register] arrival_max_rise]
    set steps {}
    foreach cell $::env(CLOCK_PAD_CELLS) {
      pad_branch $inst $cell
      estimate_parasitics -placement
      lappend steps $cell [expr {[get_property [get_pins $register] arrival_max_rise] - $base}]
      unpad_branch $inst
    }
    # Fewest pads whose delays add up nearest the shortfall, passing it by at most half the tolerance
    set target [expr {int(round($shortfall * 1000))}]
    set limit [expr {$target + int(round($::env(CLOCK_BRANCH_TOLERANCE) * 500))}]
    set sums [dict create 0 {}]
    for {set value 0} {$value <= $limit} {incr value} {
      if {![dict exists $sums $value]} {
        continue
      }
      foreach {cell step} $steps {
        set next [expr {$value + max(1, int(round($step * 1000)))}]
        set longer [concat [dict get $sums $value] [list $cell]]
        if {$next <= $limit && (![dict exists $sums $next] || [llength $longer] < [llength [dict get $sums $next]])} {
          dict set sums $next $longer
        }
      }
    }
    set chain {}
    set total 0.0
    set error $target
    dict for {value cells} $sums {
      if {abs($value - $target) < $error} {
        set error [expr {abs($value - $target)}]
        set chain $cells
        set total [expr {$value / 1000.0}]
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    lappend touched [[[clock_input $inst] getNet] getName]
    foreach cell $chain {
      pad_branch $inst $cell
      lappend pads [[driver_of_net [[clock_input $inst] getNet]] getInst]
      incr padded
    }
    utl::info FLW 988 [format "Branch %s: %d registers %.3f ns early, padded with %s (%.3f ns on estimates)." \
      [$inst getName] [lindex $::branches([$inst getName]) 2] $shortfall $chain $total]
  }

  # Room beside the pads: fill and decap cells within a window round each pad are taken out and only the pads are
  # placed. Where a pad would land more than CLOCK_PAD_DISPLACEMENT from its place (in a dense spot the placer can
  # take it a millimetre away), the pads go back to their places and the window doubles, up to 80 um.
  set wanted [dict create]
  foreach pad $pads {
    dict set wanted $pad [inst_middle $pad]
  }
  set limit [ord::microns_to_dbu $::env(CLOCK_PAD_DISPLACEMENT)]
  set freed 0
  for {set window 10} {1} {set window [expr {2 * $window}]} {
    set distance [ord::microns_to_dbu $window]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        continue
      }
      lassign [inst_middle $inst] x y
      foreach pad $pads {
        lassign [dict get $wanted $pad] pad_x pad_y
        if {abs($pad_x - $x) < $distance && abs($pad_y - $y) < $distance} {
          odb::dbInst_destroy $inst
          incr freed
          break
        }
      }
    }

    # Only the pads placed
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $pads $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach pad $pads {
      lassign [dict get $wanted $pad] pad_x pad_y
      lassign [inst_middle $pad] x y
      set moved [expr {max($moved, abs($x - $pad_x) + abs($y - $pad_y))}]
    }
    utl::info FLW 993 [format "Pads placed with fill taken out %d um round them: the farthest moved %.1f um." $window \
      [ord::dbu_to_microns $moved]]
    if {$moved <= $limit} {
      break
    }
    if {$window >= 80} {
      utl::error FLW 994 [format "A pad moved %.1f um with fill taken out 80 um round it." [ord::dbu_to_microns $moved]]
    }
    foreach pad $pads {
      lassign [dict get $wanted $pad] pad_x pad_y
      set box [$pad getBBox]
      $pad setLocation [expr {$pad_x - ([$box xMax] - [$box xMin]) / 2}] [expr {$pad_y - ([$box yMax] - [$box yMin]) / 2}]
    }
  }

  # Changed nets routed again, gaps filled
  foreach pad $pads {
    lappend touched [[[$pad findITerm A] getNet] getName] [[[$pad findITerm X] getNet] getName]
  }
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 989 "Padded $padded times; removed $freed fill and decap cells beside the pads."
} else {
  global_route -end_incremental
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
