# Synthesis of oropesa_isp at the slow corner

set out $::env(SYNTH_OUT)
set_thread_count 4

# Libraries
# The standard cells come first, because the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their source names and polarity, so that the sign-off's register check and the equivalence check
# can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules, so that cells can be counted by unit through placement
set_keep_hierarchy $::env(SYNTH_UNITS)

# Design
read_rtl -top oropesa_isp {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Results
report_results
report_cell_usage
write_netlist -flat -paths $out/synth.v
write_netlist $out/synth_hier.v
