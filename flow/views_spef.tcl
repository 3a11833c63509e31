# Parasitics of a final layout, with the via resistance of the technology LEF

read_db $::env(DATABASE)

# The flow's set_layer_rc leaves its own via resistance in the database, so we put back the LEF's, as sign-off does
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer NULL
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    puts "[$layer getName] $ohms ohm a cut"
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
