# Scan flops
#
# Every flop becomes its scan twin with its enable on scan_en. Scan data stays open until the chains are stitched
# after the first global placement. This must run before the power grid, since the swap fails on IHP once the grid
# is built.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster "sg13g2_s$flop"]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName]."
  }

  # Record the connections, then build the twin under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "Swapped $swapped flops to their scan twins."
