# Oropesa-ISP layout flow: the functional mode, with the reset bypass timed too

source $::env(CONSTRAINTS_DIR)/func.sdc

# The flow times one mode. In the shift mode each reset reaches its clear pins past the synchronizer, under the same
# one-period bound as in the functional mode, so test_mode is left free here and repair sees both routes of a reset.
# scan_en stays at 0, since shift paths at the main clock's period would take hold buffers that the 25 MHz shift
# does not need.
unset_case_analysis [get_ports test_mode]
