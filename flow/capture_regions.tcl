# Read capture regions
#
# The SRAM read leaves little of the period, and the data pins can drive only 64 fF. Each flop that captures a
# macro's read data is kept to a strip 30 um deep along that macro's pin edge, just outside its keep-out, so that
# the read path is a short wire.

set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set depth [ord::microns_to_dbu 30.0]
set kept 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Flops whose data input is a read data pin of this macro
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  if {[llength $flops] == 0} {
    continue
  }

  # The pin edge is the bottom for N and the top for FS
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set low [expr {[$box yMin] - $halo - $depth}]
    set high [expr {[$box yMin] - $halo}]
  } else {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {[$box yMax] + $halo + $depth}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region $name]
  foreach flop [lsort -unique $flops] {
    $group addInst $flop
    incr kept
  }
}

utl::info FLW 941 "Kept $kept read capture flops beside their macros' pins."
