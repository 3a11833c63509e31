# Setup repair on the legalized placement
#
# Global placement leaves a few strip-buffer cells over the middle macro row, and legalization moves them up to
# 1.1 mm, to the bands north and south of it. A small gate then drives 400 um of wire, so we repair setup on the
# legalized cells and legalize the new buffers. Hold waits for the tree.

repair_timing -setup -setup_margin 0.1
detailed_placement
optimize_mirroring
utl::info FLW 13 "Placement violations after repair [check_placement -verbose]."
