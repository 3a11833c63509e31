# Trial metal-only change on a routed database with spare groups
#
# We wire an equality of two 4-bit motion-search registers, a register bit that captures it on clk and a mux that
# the bit selects, all from spare cells near the registers, then route the touched nets incrementally. Every cell
# must keep its master and place, so the change lies in the metal alone.

read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 200.0

# Signals of the change
# The operands are bits 6 to 9 of engine 1's running SAD and of the best SAD. Their registers stand close together,
# and their nets have room under the fanout limit for the XOR inputs, which bits 1 and 2 of engine 0 lacked. The mux
# takes over the D pin of engine 1's running SAD bit 0 and chooses between its old data and its own Q, so the bit
# holds while the flag is set.
set first_operand {^u_motion_search\.g_engine\[1\]\.u_sad_engine\.running_sad\[(\d+)\]\$}
set second_operand {^u_motion_search\.u_best_update\.best_sad\[(\d+)\]\$}
set operand_bits {6 7 8 9}
set target_register {^u_motion_search\.g_engine\[1\]\.u_sad_engine\.running_sad\[0\]\$}

# Loads that a net may drive after the change, the library's default_max_fanout
set max_fanout 8

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by name, with bit number; the database keeps the netlist's escapes, so names are matched without them
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> bit] && [[$inst getMaster] isSequential]} {
      lappend found [expr {$bit eq "" ? 0 : $bit}] $inst
    }
  }
  return $found
}

# Operand registers in the order of operand_bits
proc operand {pattern} {
  set found [dict create {*}[registers $pattern]]
  set ordered {}
  foreach bit $::operand_bits {
    if {![dict exists $found $bit]} {
      error "no register for bit $bit of $pattern"
    }
    lappend ordered [dict get $found $bit]
  }
  return $ordered
}

set first [operand $first_operand]
set second [operand $second_operand]
set target [dict values [registers $target_register]]
if {[llength $target] != 1} {
  error "[llength $target] registers found for the mux's load"
}
set signal_registers [concat $first $second $target]

# Macros, for the same-side rule
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# True when the segment crosses the box (Liang and Barsky's clipping)
proc crosses {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set enter 0.0
  set leave 1.0
  foreach {p q} [list [expr {-$dx}] [expr {$x1 - $left}] $dx [expr {$right - $x1}] \
                      [expr {-$dy}] [expr {$y1 - $bottom}] $dy [expr {$top - $y1}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set ratio [expr {double($q) / $p}]
    if {$p < 0} {
      if {$ratio > $leave} {
        return 0
      }
      set enter [expr {max($enter, $ratio)}]
    } else {
      if {$ratio < $enter} {
        return 0
      }
      set leave [expr {min($leave, $ratio)}]
    }
  }
  return 1
}

# Farthest of the registers from a cell, or -1 where a line to one of them crosses a macro
proc farthest {inst registers} {
  lassign [centre $inst] x y
  set worst 0.0
  foreach register $registers {
    lassign [centre $register] register_x register_y
    foreach box $::macros {
      if {[crosses $x $y $register_x $register_y $box]} {
        return -1
      }
    }
    set worst [expr {max($worst, hypot($register_x - $x, $register_y - $y))}]
  }
  return $worst
}

# A spare is free while every input sits on its group's tie nets or the clock, and no output drives a net
proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)_\\d+\$" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Spare groups, nearest to the operands first
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> group cell]} {
    dict set spare_cells $group $cell $inst
  }
}
if {[dict size $spare_cells] == 0} {
  error "the database holds no spare groups"
}
set middle_x 0.0
set middle_y 0.0
foreach register $signal_registers {
  lassign [centre $register] x y
  set middle_x [expr {$middle_x + $x / [llength $signal_registers]}]
  set middle_y [expr {$middle_y + $y / [llength $signal_registers]}]
}
set ranked {}
dict for {group cells} $spare_cells {
  set group_x 0.0
  set group_y 0.0
  dict for {cell inst} $cells {
    lassign [centre $inst] x y
    set group_x [expr {$group_x + $x / [dict size $cells]}]
    set group_y [expr {$group_y + $y / [dict size $cells]}]
  }
  lappend ranked [list [expr {hypot($group_x - $middle_x, $group_y - $middle_y)}] $group]
}
set ranked [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]

# Cells of the change
# The main group gives the low XOR pair, both NOR2s, the AND2, the flop and the mux, and a second group the high
# XOR pair. Each cell must reach every register that it reads or feeds.
set main_cells {xor2_1 xor2_2 nor2_1 nor2_2 and2_1 sdfrbp_1 mux2_1}
set second_cells {xor2_1 xor2_2}
set main_registers $signal_registers
set second_registers [concat [lrange $first 2 3] [lrange $second 2 3]]

proc choose {cells registers skip} {
  foreach group $::ranked {
    if {$group eq $skip} {
      continue
    }
    set usable 1
    foreach cell $cells {
      if {![dict exists $::spare_cells $group $cell]} {
        set usable 0
        break
      }
      set inst [dict get $::spare_cells $group $cell]
      set distance [farthest $inst $registers]
      if {![is_free $inst $group] || $distance < 0 || $distance > $::reach} {
        set usable 0
        break
      }
    }
    if {$usable} {
      return $group
    }
  }
  error "no spare group holds free [join $cells {, }] within $::reach um of the registers"
}
set main_group [choose $main_cells $main_registers {}]
set second_group [choose $second_cells $second_registers $main_group]

proc spare {group cell} {
  dict get $::spare_cells $group $cell
}

# Places and orientations of every cell, which the change must leave as they are
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Routing as the flow set it up, then an incremental session round the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Connections
# Spares are dont_touch, which refuses any change to their pins, so that is lifted on the used ones. Their tie nets
# are dont_touch too, and get it back once routed, as they still hold the unused inputs.
set target_d [[lindex $target 0] findITerm D]
set target_q [[lindex $target 0] findITerm Q]
set held_data [$target_d getNet]
set pins [list \
  $main_group xor2_1 A [[[lindex $first 0] findITerm Q] getNet] \
  $main_group xor2_1 B [[[lindex $second 0] findITerm Q] getNet] \
  $main_group xor2_1 X trial_differ_0 \
  $main_group xor2_2 A [[[lindex $first 1] findITerm Q] getNet] \
  $main_group xor2_2 B [[[lindex $second 1] findITerm Q] getNet] \
  $main_group xor2_2 X trial_differ_1 \
  $second_group xor2_1 A [[[lindex $first 2] findITerm Q] getNet] \
  $second_group xor2_1 B [[[lindex $second 2] findITerm Q] getNet] \
  $second_group xor2_1 X trial_differ_2 \
  $second_group xor2_2 A [[[lindex $first 3] findITerm Q] getNet] \
  $second_group xor2_2 B [[[lindex $second 3] findITerm Q] getNet] \
  $second_group xor2_2 X trial_differ_3 \
  $main_group nor2_1 A trial_differ_0 \
  $main_group nor2_1 B trial_differ_1 \
  $main_group nor2_1 Y trial_same_low \
  $main_group nor2_2 A trial_differ_2 \
  $main_group nor2_2 B trial_differ_3 \
  $main_group nor2_2 Y trial_same_high \
  $main_group and2_1 A trial_same_low \
  $main_group and2_1 B trial_same_high \
  $main_group and2_1 X trial_equal \
  $main_group sdfrbp_1 D trial_equal \
  $main_group sdfrbp_1 Q trial_flag \
  $main_group mux2_1 A0 $held_data \
  $main_group mux2_1 A1 [$target_q getNet] \
  $main_group mux2_1 S trial_flag \
  $main_group mux2_1 X trial_select]

set touched [dict create]
set tie_nets [dict create]
foreach {group cell pin name} $pins {
  set inst [spare $group $cell]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set tie_nets [$old getName] $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {[string match trial_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net $name
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# The mux takes over the target's D pin
$target_d disconnect
$target_d connect [$block findNet trial_select]

# Fanout after the change
dict for {name net} $touched {
  if {[dict exists $tie_nets $name]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    error "$name drives $loads pins after the change, over the limit of $max_fanout"
  }
}

set used {}
foreach {group cell pin name} $pins {
  lappend used [spare $group $cell]
}
set used [lsort -unique $used]
puts [format "change: %s and %s, %d cells, %d nets touched (%d tie nets)" $main_group $second_group \
  [llength $used] [dict size $touched] [dict size $tie_nets]]
foreach inst $used {
  set registers [expr {[string match spare_${second_group}_* [$inst getName]] ? $second_registers : $main_registers}]
  puts [format "cell: %s %s at (%.1f, %.1f) um, farthest register %.1f um" [$inst getName] \
    [[$inst getMaster] getName] {*}[centre $inst] [farthest $inst $registers]]
}
foreach register $signal_registers {
  puts [format "register: %s at (%.1f, %.1f) um" [$register getName] {*}[centre $register]]
}

# Routing of the touched nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Antennas are cured by metal alone and without timing, since a repeater or diode would add a cell.
detailed_route -output_drc $::env(DRC_REPORT) -bridge_antennas -no_timing -verbose 1
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}

# Checks: router violations, unrouted nets, antennas, cells in place
set file [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas]
set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $places $name] ||
      [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    puts "moved or new: $name"
  }
}
set routed [design_is_routed]
puts "checks: $violations router violations, antenna violations $antennas, routed $routed,\
[expr {$count - [dict size $places]}] cells added, $moved cells moved or changed"
if {$violations || $antennas || !$routed || $moved || $count != [dict size $places]} {
  error "the trial change fails its checks"
}

write_db $::env(TRIAL_DB)
