# Wire and via parasitics of the fast grade's flow, at each corner

# Capacitance by corner
# The sign-off times the slow corner with every extracted capacitance 12% over nominal and the fast corner 12% under,
# while the platform's figures are nominal at both. On release 1.0's late change that difference alone is the 0.43 ns
# by which the flow's slack exceeds the sign-off's. We give each corner the platform's wire figures with its own
# capacitance scale.
set capacitance_scale {slow 1.12 fast 0.88}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set pattern {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))}
append pattern {\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$}
set wire_settings 0
foreach line $rc_lines {
  if {![regexp $pattern $line -> command resistance capacitance]} {
    continue
  }
  dict for {corner scale} $capacitance_scale {
    {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  incr wire_settings
}
if {$wire_settings == 0} {
  error "layer_rc.tcl: no layer or wire setting read from $::env(PLATFORM_DIR)/setRC.tcl"
}

# Via resistance
# The platform gives every via a tenth of the technology LEF's resistance per cut, while the sign-off, the fill
# timing and the views take the LEF's. We set each cut layer to the LEF's figure, as the sign-off does. On release
# 1.0's late change this moves the flow's slack by 0.01 ns.
set lef_file [open $::env(TECH_LEF)]
set layer ""
set cut 0
set cut_layers 0
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict for {corner scale} $capacitance_scale {
      set_layer_rc -via $layer -corner $corner -resistance [expr {$ohms / 1000.0}]
    }
    incr cut_layers
  }
}
close $lef_file
if {$cut_layers == 0} {
  error "layer_rc.tcl: no cut layer resistance in $::env(TECH_LEF)"
}
