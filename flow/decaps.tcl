# Decap cells in the free row sites, before detailed routing

# Placed now, the router sees their Metal1 and keeps clear of it; added after routing they broke the kit's M1.b.
# They also bring the rows' Activ and GatPoly up towards the kit's density rules. The placer fills every gap exactly,
# so the narrow fill cells that it puts beside the decaps are taken out again: gaps of one to three sites stay open
# for the antenna diodes that repair may add after routing, and get fill cells at the fill stage.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    incr decaps
  }
}
puts "decap cells placed: $decaps"
check_placement
