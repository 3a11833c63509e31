# Density evidence for the base's filled GDS: the block's sign-off configuration with the kit's density deck added.
# Run with --only drc (make density). The extra rules are left out here, as at a release, since the block's whole
# sign-off run covers them on the same GDS; the main rules run again beside the density deck.
include = ["signoff/oropesa_isp.toml"]

[decks]
density = true
extra_rules = false
