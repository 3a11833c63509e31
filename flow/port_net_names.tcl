# Nets named like a port they are not on
#
# The scan stitch moves each scan output off its tie cell, and the tie net keeps the port's name. A netlist reader
# that joins nets by name then puts the chain's last flop and the tie cell on one port, so we rename such nets.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    continue
  }
  set name "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]constant"
  $net rename $name
  utl::info FLW 971 "Net [$port getName] of [llength [$net getITerms]] pins, on no such port, is now $name."
  incr renamed
}
utl::info FLW 972 "Renamed $renamed nets named like ports they are not on."
