# Scan chains
#
# Eight chains are stitched by location after the first global placement: six on clk, one on ft_clk and one on
# cfg_clk, so that no chain crosses clocks and no lockup latch is needed. Chain n runs from scan_in[n] to
# scan_out[n], in a serpentine over rows of flops from the west.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock of a flop, traced back through buffers, inverters and clock gates to a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: rows of the given height from the south, west to east on even rows and back on odd ones
proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The first stage of a synchronizer must not drive a scan output, so such a flop never ends a chain
proc ends_badly {inst} {
  regexp {\.stage1(\$.*)?$} [$inst getName]
}

# Flops by clock
# Spare flops (spare_*) stay out of the chains, since a metal-only change may take them as logic.
set domains [dict create clk {} ft_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 921 "Flop [$inst getName] has no clock from clk, ft_clk or cfg_clk (found '$source')."
  }
  dict lappend domains $source $inst
}

# Chains: clk's flops in six bands of equal count from the south, each band in serpentine order
set row_height [ord::microns_to_dbu 40.0]
set by_height [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains clk] {
  list [lindex [location $inst] 1] $inst
}]] { lindex $entry 1 }]
set clk_count [llength $by_height]
set chains {}
for {set band 0} {$band < 6} {incr band} {
  set first [expr {$band * $clk_count / 6}]
  set last [expr {($band + 1) * $clk_count / 6 - 1}]
  lappend chains [serpentine [lrange $by_height $first $last] $row_height]
}
lappend chains [serpentine [dict get $domains ft_clk] $row_height]
lappend chains [serpentine [dict get $domains cfg_clk] $row_height]

# Output net of a flop, made if the flop's Q drives nothing yet
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 922 "Scan chain $index has no flops."
  }

  # Move the last flop that is no synchronizer's first stage to the end
  set good [llength $chain]
  while {$good > 0 && [ends_badly [lindex $chain [expr {$good - 1}]]]} {
    incr good -1
  }
  if {$good == 0} {
    utl::error FLW 923 "Scan chain $index has only synchronizer first stages."
  }
  set last [lindex $chain [expr {$good - 1}]]
  set chain [concat [lreplace $chain [expr {$good - 1}] [expr {$good - 1}]] [list $last]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
  }

  # scan_out[n] leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  utl::info FLW 924 "Scan chain $index: [llength $chain] flops."
  incr index
}
