# Setup repair after detailed placement

# Repair setup with placement parasitics
# The tree is not built yet, so clocks are ideal and hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the resized and new cells
detailed_placement
optimize_mirroring
utl::info FLW 31 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
