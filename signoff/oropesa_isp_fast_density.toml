# Density evidence for the fast grade's filled GDS: its sign-off configuration with the kit's density deck added. Run
# with --only drc (make density). The extra rules are left out here, since the grade's whole sign-off run covers them
# on the same GDS; the main rules run again beside the density deck.
include = ["signoff/oropesa_isp_fast.toml"]

[decks]
density = true
extra_rules = false
