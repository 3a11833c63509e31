# Extraction of a final database with its GDS fill added as grounded special wires, or without it, for the fill's
# share of each net's capacitance. Grounded fill gives an upper bound, since the real fill floats.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set dbu [$block getDbUnitsPerMicron]
  set layers [dict create]
  set shapes 0
  set file [open $::env(FILL_SHAPES)]
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "fill shapes: no layer $name"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
    incr shapes
  }
  close $file
  if {$shapes == 0} {
    error "fill shapes: $::env(FILL_SHAPES) is empty"
  }
  puts "fill: $shapes rectangles added as grounded wires"
}

# Resistance of one cut on each via layer, from the technology LEF, which the extraction otherwise takes as zero
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
