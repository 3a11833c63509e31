# Macro lookup shared by the floorplan hooks

# The index is the first number after the unit's memory instance name, whatever the RTL's array style
proc unit_macro {unit index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "^${unit}\[./\]\[^0-9\]*(\[0-9\]+)" [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  utl::error FLW 901 "No macro of $unit with index $index."
}

proc box_microns {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
