# Early macro clocks
#
# The SRAM inputs need up to 1.05 ns of hold at the slow corner, so each macro clock pin is clocked about 0.7 ns
# ahead of the flops that feed and capture it. The tree builder gives every macro pin a leaf buffer of its own; we
# move that buffer's input up the tree to the ancestor net whose arrival comes closest to the aim, and keep the moved
# buffers out of later repair.

set block [ord::get_db_block]
set macro_lead 0.7
set max_fanout 8

# The tree builder pads some branches with chains of small buffers, and a leaf buffer hung on one of those puts a long
# wire on a weak driver, which makes every register below it late. Where the flow settings give
# MACRO_CLOCK_MIN_DRIVE, a leaf buffer moves only to an ancestor whose driver has at least that drive strength.
if {[info exists ::env(MACRO_CLOCK_MIN_DRIVE)]} {
  set min_drive $::env(MACRO_CLOCK_MIN_DRIVE)
} else {
  set min_drive 0
}

# Where the flow settings give MACRO_CLOCK_ROOTS, a pattern of instance names, a leaf buffer moves no higher than
# the net that such a root drives, so that it stays in its region's tree.
if {[info exists ::env(MACRO_CLOCK_ROOTS)]} {
  set root_pattern $::env(MACRO_CLOCK_ROOTS)
} else {
  set root_pattern ""
}

proc drive_strength {iterm} {
  regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> strength
  return $strength
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rise_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc load_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

# Drivers of a pin through buffers and inverters, up to the first register
proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Clock pins of the registers that feed a macro port and capture its read data
proc neighbour_clock_pins {macro port} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${port}_* $name] || [string match *BIST* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match ${port}_DOUT* $name]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
          lappend pins [[$load getInst] findITerm CLK]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set clock [register_behind $iterm]
      if {$clock ne ""} {
        lappend pins $clock
      }
    }
  }
  lsort -unique $pins
}

# Macro clock pins with a leaf buffer of their own, and the ancestor nets above that buffer
set leaves {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [$macro getITerms] {
    if {![regexp {^([AB])_CLK$} [[$clock_pin getMTerm] getName] -> port] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set neighbours [neighbour_clock_pins $macro $port]
    if {[llength $neighbours] == 0} {
      utl::warn FLW 951 "[pin_name $clock_pin] has no neighbouring registers and keeps its place in the tree."
      continue
    }

    # The leaf buffer must drive this pin alone, or moving it would move registers too
    set leaf_net [$clock_pin getNet]
    set leaf [driver_of $leaf_net]
    if {$leaf eq "" || [load_count $leaf_net] != 1} {
      utl::warn FLW 952 "[pin_name $clock_pin] shares its leaf buffer and keeps its place in the tree."
      continue
    }
    set leaf_input [[$leaf getInst] findITerm A]
    set ancestors {}
    set net [$leaf_input getNet]
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      lappend ancestors $net
      if {$root_pattern ne "" && [string match $root_pattern [[$driver getInst] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    lappend leaves [list $clock_pin $neighbours $leaf_input $ancestors]
  }
}

# Moves in rounds, since the new input wire of a leaf buffer changes its delay
set moved 0
for {set round 0} {$round < 3} {incr round} {
  foreach entry $leaves {
    lassign $entry clock_pin neighbours leaf_input ancestors
    set aim [expr {[mean_arrival $neighbours] - $macro_lead}]
    set parent [$leaf_input getNet]
    set leaf_delay [expr {[rise_arrival $clock_pin] - [rise_arrival [driver_of $parent]]}]

    # Nearest the aim, among ancestors with room for one more load
    set best $parent
    set best_error [expr {abs([rise_arrival $clock_pin] - $aim)}]
    foreach net $ancestors {
      if {[drive_strength [driver_of $net]] < $min_drive} {
        continue
      }
      set error [expr {abs([rise_arrival [driver_of $net]] + $leaf_delay - $aim)}]
      if {$net ne $parent && [load_count $net] < $max_fanout && $error < $best_error - 0.02} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $parent} {
      $leaf_input disconnect
      $leaf_input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
}

utl::info FLW 954 "Made $moved moves of macro clock leaf buffers."

# Macro clock pins still off the aim
# The moves go by whole levels of the tree. Where the flow settings give MACRO_CLOCK_PAD_CELLS and
# MACRO_CLOCK_LEAF_SIZES, a pin still more than 0.05 ns early gets pads ahead of its leaf buffer, each the cell that
# brings it nearest the aim, and a pin more than 0.05 ns late gets the size of leaf buffer that does.
proc macro_pad {leaf cell} {
  set box [$leaf getBBox]
  insert_buffer -buffer_cell $cell -load_pins [list "[$leaf getName]/A"] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name macro_clock_pad -net_name macro_clock_pad_net
}

proc macro_unpad {leaf} {
  set input [$leaf findITerm A]
  set pad_net [$input getNet]
  set pad [[driver_of $pad_net] getInst]
  set before [[$pad findITerm A] getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $before
}

if {[info exists ::env(MACRO_CLOCK_PAD_CELLS)]} {
  set pads 0
  set resized 0
  foreach entry $leaves {
    lassign $entry clock_pin neighbours leaf_input
    set leaf [$leaf_input getInst]
    set aim [expr {[mean_arrival $neighbours] - $macro_lead}]
    for {set count 0} {$count < 6} {incr count} {
      set error [expr {$aim - [rise_arrival $clock_pin]}]
      if {$error < 0.05} {
        break
      }
      set best ""
      foreach cell $::env(MACRO_CLOCK_PAD_CELLS) {
        macro_pad $leaf $cell
        estimate_parasitics -placement
        set trial [expr {abs($aim - [rise_arrival $clock_pin])}]
        macro_unpad $leaf
        if {$trial < $error} {
          set error $trial
          set best $cell
        }
      }
      if {$best eq ""} {
        break
      }
      macro_pad $leaf $best
      [[driver_of [[$leaf findITerm A] getNet]] getInst] setDoNotTouch 1
      estimate_parasitics -placement
      incr pads
    }
    if {[rise_arrival $clock_pin] - $aim > 0.05} {
      set error [expr {[rise_arrival $clock_pin] - $aim}]
      set best [[$leaf getMaster] getName]
      foreach cell $::env(MACRO_CLOCK_LEAF_SIZES) {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        if {abs($aim - [rise_arrival $clock_pin]) < $error} {
          set error [expr {abs($aim - [rise_arrival $clock_pin])}]
          set best $cell
        }
      }
      $leaf swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -placement
      incr resized
    }
  }
  utl::info FLW 956 "Padded macro clock leaves with $pads buffers and sized $resized."
}

# Later repair must leave the moved buffers alone
foreach entry $leaves {
  lassign $entry clock_pin neighbours leaf_input
  [$leaf_input getInst] setDoNotTouch 1
  [$clock_pin getNet] setDoNotTouch 1
}

# Arrival at each macro clock pin against its neighbours after the moves
foreach entry $leaves {
  lassign $entry clock_pin neighbours
  utl::info FLW 955 [format "%s arrives at %.3f ns, %.3f ns ahead of %d registers." [pin_name $clock_pin] \
    [rise_arrival $clock_pin] [expr {[mean_arrival $neighbours] - [rise_arrival $clock_pin]}] [llength $neighbours]]
}
