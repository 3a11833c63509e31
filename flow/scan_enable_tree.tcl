# Buffer tree of scan_en
#
# scan_en is held at 0 by case analysis in the functional constraints, and repair leaves such ports unbuffered unless
# told. It reaches every flop and clock gate, so it gets its tree here, at the fanout limit of the library.

repair_design -case_ports -match_cell_footprint
