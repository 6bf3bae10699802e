# After detailed placement: setup repair on placement parasitics, a second
# legalization, and the supplies for every cell that placement added. Hold
# waits for the clock tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Clock gates stay as synthesized: a copy or a new size made for setup would
# change the tree that the gates' registers are balanced in
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

global_connect
