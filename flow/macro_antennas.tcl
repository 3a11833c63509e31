# Antenna diodes at the macros
#
# The SRAM views carry no antenna areas, so the router cannot see a long net that charges a gate inside a macro, or
# the gates that a macro output drives. We place a diode beside each connected macro input and beside each gate that a
# macro output drives, before global routing.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0

proc add_diode {block diode net iterm} {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode "macro_antenna_[incr ::macro_antenna_index]"]

  # Tie nets are kept from repair, and take the diode all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

set ::macro_antenna_index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net $iterm
      incr added
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $block $diode $net $load
          incr added
        }
      }
    }
  }
}

global_connect
detailed_placement
utl::info FLW 961 "Placed $added antenna diodes at macro pins."
