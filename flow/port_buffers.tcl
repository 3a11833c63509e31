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
