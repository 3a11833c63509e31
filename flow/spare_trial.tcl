# Trial metal-only change on a routed database with spare groups
#
# We wire an equality of two 4-bit motion-search registers, a register bit that captures it on clk and a mux that
# the bit selects, all from spare cells near the registers, then route the touched nets incrementally. Every cell
# must keep its master and place, so the change lies in the metal alone.

read_db $::env(SOURCE_DB)
source [file join [file dirname [info script]] spare_common.tcl]

# Signals of the change
# The operands are bits 6 to 9 of engine 1's running SAD and of the best SAD. Their registers stand close together,
# and their nets have room under the fanout limit for the XOR inputs, which bits 1 and 2 of engine 0 lacked. The mux
# takes over the D pin of engine 1's running SAD bit 0 and chooses between its old data and its own Q, so the bit
# holds while the flag is set.
set first_operand {^u_motion_search\.g_engine\[1\]\.u_sad_engine\.running_sad\[(\d+)\]\$}
set second_operand {^u_motion_search\.u_best_update\.best_sad\[(\d+)\]\$}
set operand_bits {6 7 8 9}
set target_register {^u_motion_search\.g_engine\[1\]\.u_sad_engine\.running_sad\[0\]\$}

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

# Spare groups, nearest to the operands first
set middle_x 0.0
set middle_y 0.0
foreach register $signal_registers {
  lassign [centre $register] x y
  set middle_x [expr {$middle_x + $x / [llength $signal_registers]}]
  set middle_y [expr {$middle_y + $y / [llength $signal_registers]}]
}
set ranked [groups_near $middle_x $middle_y]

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

start_change

# Connections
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

foreach {group cell pin name} $pins {
  if {[string match trial_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net $name
  }
  reconnect [spare $group $cell] $pin $net
}

# The mux takes over the target's D pin
reconnect [lindex $target 0] D [$block findNet trial_select]

check_fanout

set used {}
foreach {group cell pin name} $pins {
  lappend used [spare $group $cell]
}
set used [lsort -unique $used]
puts [format "change: %s and %s, %d cells, %d nets touched (%d tie nets)" $main_group $second_group \
  [llength $used] [dict size $::touched] [dict size $::tie_nets]]
foreach inst $used {
  set registers [expr {[string match spare_${second_group}_* [$inst getName]] ? $second_registers : $main_registers}]
  puts [format "cell: %s %s at (%.1f, %.1f) um, farthest register %.1f um" [$inst getName] \
    [[$inst getMaster] getName] {*}[centre $inst] [farthest $inst $registers]]
}
foreach register $signal_registers {
  puts [format "register: %s at (%.1f, %.1f) um" [$register getName] {*}[centre $register]]
}

# Routing of the touched nets, checks and the database
finish_change $::env(TRIAL_DB)
