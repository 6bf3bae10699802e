# After detailed placement: setup repair on placement parasitics, a second
# legalization, and the supplies for every cell that placement added. Hold
# waits for the clock tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

global_connect
