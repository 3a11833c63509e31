# Density evidence for the compact derivative's filled GDS: its sign-off configuration with the kit's density deck
# added. Run with --only drc (make density). The extra rules are left out here, since the derivative's whole sign-off
# run covers them on the same GDS; the main rules run again beside the density deck.
include = ["signoff/oropesa_isp_compact.toml"]

[decks]
density = true
extra_rules = false
