# Late change on the base's routed database: the threshold cone beside the best-candidate register and the ID
# register's revision cone beside the register port, placed in free sites with every base cell held in place, then
# routed incrementally

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Base objects by query
# Each port of the cone is a register pin of the base: the centre candidate's SAD, valid and first-candidate tag
# bit of engine 0 (the tag's top bit marks the centre), and the D pins of the best SAD register.
# The database keeps the netlist's escapes in names (best_sad\[3\]), so they are matched without them.
proc register_pin {pattern pin} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> bit] && [[$inst getMaster] isSequential]} {
      lappend found [expr {$bit eq "" ? 0 : $bit}] [$inst findITerm $pin]
    }
  }
  return $found
}

set engine {^u_motion_search\.g_engine\[0\]\.u_sad_engine}
set port_net [dict create]
foreach {bit iterm} [register_pin "$engine\\.running_sad\\\[(\\d+)\\\]\\\$" Q] {
  dict set port_net "centre_sad\[$bit\]" [$iterm getNet]
}
foreach {bit iterm} [register_pin "$engine\\.sad_valid()\\\$" Q] {
  dict set port_net centre_valid [$iterm getNet]
}
foreach {bit iterm} [register_pin "$engine\\.sad_tag\\\[7\\\]()\\\$" Q] {
  dict set port_net centre_first [$iterm getNet]
}
set best_d [register_pin {^u_motion_search\.u_best_update\.best_sad\[(\d+)\]\$} D]
foreach {bit iterm} $best_d {
  dict set port_net "base_next\[$bit\]" [$iterm getNet]
}

# Second edit, the ID register's revision field: the held read data's bit 0 and the registers of the access strobe
# and the held address. Names are matched as above.
set held_addr [register_pin {^u_cfg_port\.held_addr\[(\d+)\]\$} Q]
foreach {bit iterm} $held_addr {
  if {$bit >= 2} {
    dict set port_net "id_held_addr\[$bit\]" [$iterm getNet]
  }
}
# A register that resets to 1 sits in a flop that resets to 0 and holds its inverse. Synthesis names such a
# register's cell _PN1 or _PP1, and the polarity of each Q taken here is checked against that name.
foreach {port pattern inverted} {
  id_request {^u_cfg_regs\.req_delay\[(1)\]\$} 0
  id_request_seen {^u_cfg_regs\.req_seen()\$} 0
  id_core_released {^u_cfg_regs\.core_in_reset()\$} 1
  id_port_in_reset {^u_cfg_regs\.u_cfg_reset_sync\.q()\$} 0
} {
  set found [register_pin $pattern Q]
  if {[llength $found] != 2} {
    error "[expr {[llength $found] / 2}] registers found for $port"
  }
  set inst [[lindex $found 1] getInst]
  set resets_to_one [regexp {_P[NP]1} [$inst getName]]
  if {$resets_to_one != $inverted || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm SET_B] ne "NULL"} {
    error "$port: [$inst getName] ([[$inst getMaster] getName]) does not hold the polarity that the cone takes"
  }
  dict set port_net $port [[lindex $found 1] getNet]
}
set read_d [register_pin {^u_cfg_regs\.held_rdata\[(0)\]\$} D]
if {[llength $read_d] != 2} {
  error "[expr {[llength $read_d] / 2}] registers found for the held read data's bit 0"
}
dict set port_net id_base_data [[lindex $read_d 1] getNet]

# Routing as the flow set it up, then an incremental session round the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Cone cells and nets
set cone_ports [dict create]
set cone_cells {}
set file [open $::env(CONE_LIST)]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    port {
      dict set cone_ports [lindex $line 1] [lindex $line 2]
    }
    cell {
      lappend cone_cells [lrange $line 1 end]
    }
    "" {
    }
    default {
      error "cone list: can't read '$line'"
    }
  }
}
close $file
foreach {bit iterm} $best_d {
  dict set port_net "next\[$bit\]" [odb::dbNet_create $block "eco_threshold_next\[$bit\]"]
}
dict set port_net id_data [odb::dbNet_create $block eco_revision_data]
foreach {port direction} $cone_ports {
  if {![dict exists $port_net $port]} {
    error "cone port $port has no register pin in the base"
  }
}
if {[dict size $port_net] != [dict size $cone_ports]} {
  error "[dict size $port_net] register pins found for [dict size $cone_ports] cone ports"
}

set new_cells {}
set touched_nets [dict create]
foreach cell $cone_cells {
  set pins [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin name} $pins {
    if {[dict exists $port_net $name]} {
      set net [dict get $port_net $name]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
}

# The cone's outputs take over the best register's D pins
foreach {bit iterm} $best_d {
  dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $port_net "next\[$bit\]"]
}

# The revision cone's output takes over the held read data's D pin
set iterm [lindex $read_d 1]
dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
$iterm disconnect
$iterm connect [dict get $port_net id_data]

# Fanout
# The centre's SAD bits already drive up to eight pins, and the cone adds up to four, past the library's limit of 8.
# Where that happens on a net into either cone, one buffer takes over the cone's pins on the net, and where the net
# would still drive more than 8 pins with the buffer's, the buffer also takes the base pins farthest from the driver
# that are over that count.
set max_fanout 8
set buffer_master [$db findMaster sg13g2_buf_1]
set buffers 0
set group_buffers [dict create eco_threshold 0 eco_revision 0]
dict for {port net} $port_net {
  if {[dict get $cone_ports $port] ne "input"} {
    continue
  }
  set sinks 0
  set cone_pins {}
  set base_pins {}
  set driver_x 0
  set driver_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        lappend cone_pins $iterm
      } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend base_pins [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
      }
    }
  }
  if {$sinks <= $max_fanout} {
    continue
  }
  set extra [expr {[llength $base_pins] + 1 - $max_fanout}]
  if {$extra > 0} {
    foreach pair [lrange [lsort -integer -decreasing -index 0 $base_pins] 0 [expr {$extra - 1}]] {
      lappend cone_pins [lindex $pair 1]
    }
  }
  incr buffers
  set group [expr {[string match id_* $port] ? "eco_revision" : "eco_threshold"}]
  dict incr group_buffers $group
  set number [dict get $group_buffers $group]
  set buffer [odb::dbInst_create $block $buffer_master "${group}_fanout_$number"]
  set buffered [odb::dbNet_create $block "${group}_fanout_net_$number"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $cone_pins {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_cells $buffer
  dict set touched_nets [$buffered getName] $buffered
}

global_connect
puts "cone: [llength $new_cells] cells added ($buffers fanout buffers), [dict size $touched_nets] nets touched"

# Places
# Each new cell starts at the mean of the base pins on its nets, and cells that reach only other new cells at the
# mean of those, a few rounds over.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![info exists ::placed([$owner getName])]} {
        continue
      }
      lassign $::placed([$owner getName]) ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set ::placed([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      set ::placed([$inst getName]) $centre
    }
  }
}
# Room
# Decap and fill cells go from a box round each cone's starting places, grown until it frees twice the cone's area.
set dbu [$block getDbUnitsPerMicron]
foreach group {eco_threshold eco_revision} {
  set xs {}
  set ys {}
  set new_area 0
  foreach inst $new_cells {
    if {![string match ${group}_* [$inst getName]]} {
      continue
    }
    lassign $::placed([$inst getName]) x y
    lappend xs $x
    lappend ys $y
    set master [$inst getMaster]
    set new_area [expr {$new_area + [$master getWidth] * [$master getHeight]}]
  }
  set margin [expr {10 * $dbu}]
  while 1 {
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set spacers {}
    set free 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMin] >= [lindex $box 0] && [$bbox yMin] >= [lindex $box 1] &&
          [$bbox xMax] <= [lindex $box 2] && [$bbox yMax] <= [lindex $box 3]} {
        lappend spacers $inst
        set free [expr {$free + [$bbox getDX] * [$bbox getDY]}]
      }
    }
    if {$free >= 2 * $new_area} {
      break
    }
    set margin [expr {$margin + 5 * $dbu}]
  }
  puts [format "room: %s: %d cells, box %.1f %.1f %.1f %.1f um, %d decap and fill cells removed" $group \
    [llength $xs] {*}[lmap v $box {expr {double($v) / $dbu}}] [llength $spacers]]
  foreach inst $spacers {
    odb::dbInst_destroy $inst
  }
}

# Only the new cells move: the base cells are locked for the legalization and set back after it
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign $::placed([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing of the touched nets
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas
filler_placement -prefix ECO_FILL_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
write_db $::env(ECO_DB)
