# Liberty model of a final layout at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The SDC picks its reference registers from clock arrivals, so the parasitics go in first. Loads that the SDC sets
# after them are timed only once the parasitics are read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# Clock latency in the model
foreach clock [all_clocks] {
  puts [format "mean clock arrival %-8s %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

write_timing_model -library_name $::env(LIBRARY) -cell_name oropesa_isp $::env(LIBERTY)
