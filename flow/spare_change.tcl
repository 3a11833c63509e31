# A change in metal alone on a routed database with spare groups, read from a change file
#
# Each line of the change file (CHANGE) is one of
#   cell KIND PIN NET NEW       the spare of KIND (or2, and2, ...) takes NET on PIN and drives NEW from its output
#   move INST PIN OLD NEW       the pin INST/PIN, now on OLD, moves to NEW
# Lines starting with # are comments. One spare group serves the whole change: the nearest that holds every kind
# free, within reach of each cell that drives its inputs and of each moved pin, with no macro between. The touched
# nets are routed again incrementally, and every cell keeps its master and place.

read_db $::env(SOURCE_DB)
source [file join [file dirname [info script]] spare_common.tcl]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

# Driver cell of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The change file
set cells {}
set moves {}
set file [open $::env(CHANGE)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - kind pin net new
      lappend cells $kind $pin [find_net $net] $new
    }
    move {
      lassign $fields - name pin old new
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
        error "$name/$pin is not on $old"
      }
      lappend moves $inst $pin $new
    }
    default {
      error "unknown line in $::env(CHANGE): $line"
    }
  }
}
close $file
if {[llength $cells] == 0} {
  error "$::env(CHANGE) holds no cell"
}

# Cells that the spares must reach: drivers of their inputs and the moved pins' cells
set reached {}
set kinds {}
foreach {kind pin net new} $cells {
  lappend reached [driver $net]
  lappend kinds ${kind}_1
}
foreach {inst pin new} $moves {
  lappend reached $inst
}
set kinds [lsort -unique $kinds]
set middle_x 0.0
set middle_y 0.0
foreach inst $reached {
  lassign [centre $inst] x y
  set middle_x [expr {$middle_x + $x / [llength $reached]}]
  set middle_y [expr {$middle_y + $y / [llength $reached]}]
}
set group ""
foreach candidate [groups_near $middle_x $middle_y] {
  set usable 1
  foreach kind $kinds {
    if {![dict exists $::spare_cells $candidate $kind]} {
      set usable 0
      break
    }
    set inst [spare $candidate $kind]
    set distance [farthest $inst $reached]
    if {![is_free $inst $candidate] || $distance < 0 || $distance > $::reach} {
      set usable 0
      break
    }
  }
  if {$usable} {
    set group $candidate
    break
  }
}
if {$group eq ""} {
  error "no spare group holds free [join $kinds {, }] within $::reach um of the cells of the change"
}

start_change

# New nets, the spares' pins, then the moved pins
foreach {kind pin net new} $cells {
  if {[$::block findNet $new] eq "NULL"} {
    odb::dbNet_create $::block $new
  }
}
foreach {kind pin net new} $cells {
  set inst [spare $group ${kind}_1]
  reconnect $inst $pin $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      reconnect $inst [[$iterm getMTerm] getName] [find_net $new]
    }
  }
}
foreach {inst pin new} $moves {
  reconnect $inst $pin [find_net $new]
}
check_fanout

puts [format "change: group %s, %d cells, %d pins moved, %d nets touched (%d tie nets)" $group [llength $kinds] \
  [expr {[llength $moves] / 3}] [dict size $::touched] [dict size $::tie_nets]]
foreach kind $kinds {
  set inst [spare $group $kind]
  puts [format "cell: %s %s at (%.1f, %.1f) um, farthest cell of the change %.1f um" [$inst getName] \
    [[$inst getMaster] getName] {*}[centre $inst] [farthest $inst $reached]]
}
dict for {name net} $::touched {
  puts [format "net: %s, %d loads" $name [net_loads $net]]
}

finish_change $::env(OUTPUT_DB)
