# Input port buffers
#
# Timing repair at placement may replace an input's buffer by the logic behind it, and every port that switches needs
# a buffer of its own. We put one back where a port reaches other cells, and keep each port's net from later repair.

set block [ord::get_db_block]
set added 0

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_input
    incr added
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

utl::info FLW 981 "Added buffers at $added input ports."

# Port buffers beside their pins
# The placer puts a port's buffer between the pin and its logic, up to 1.6 mm from the pin, and leaves the long wire
# on the port net, which repair may not touch: two such nets broke the antenna rule. Each buffer that alone drives
# or loads a port moves next to its pin, and the wire to the logic is left to repair.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  set master [$cell getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  incr moved
}
estimate_parasitics -placement

utl::info FLW 982 "Moved $moved port buffers beside their pins."
