# After the tree: the core and sample roots delayed to the insertion
# target, port budgets on the built tree, then setup and hold repair and a
# second legalization

source flow/clock.tcl

global_connect
detailed_placement
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(DUC_FLOW_SDC)
estimate_parasitics -placement

# Tap buffers, the gate level and the leaves, sized towards the median
# leaf arrival
source flow/clock_tree.tcl
foreach level {3 2 2 1 1 0 0} {
  clock_balance {clock_core clock_smp} $level 6.0
  estimate_parasitics -placement
}
# The cells of the structure that cts_pre.tcl locked. Taps and end caps
# are locked too, from the floorplan on, and must stay so: released with
# the tree, legalization later moved taps between rows, which left 39
# cells up to 37.4 um from a tap (sign-off's placement check, first clean
# run of the third pass).
proc clock_structure_cell {inst} {
  expr {[regexp {^clock_(core|smp|ahb)_|_pin_buffer$} [$inst getName]]
    || [string match ICG* [[$inst getMaster] getName]]}
}
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [clock_structure_cell $inst]} {
    $inst setPlacementStatus PLACED
    lappend clock_cells $inst
  }
}
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement

source flow/scan_reorder.tcl
estimate_parasitics -placement

# Insertion target
#
# The neighbour's sample tree has 350 ps of insertion, and core-to-sample
# transfers are timed at one core period, so both roots are brought to the
# same mean arrival. A root already above 350 ps sets the target for both.
#
# The arrivals here are placement estimates (clock wires at the M5 rule),
# which read the routed tree slow, and by more on the sample root, whose
# few registers hang on long wires: in the second pass the extracted means
# were 40.2 ps (core) and 56.1 ps (sample) below the estimates that this
# loop ended on. The loop aims at the routed figure, estimate minus that
# offset.
set insertion_target 350.0
set estimate_offset {core_w 40.0 smp_w 56.0}
set delay_cell BUFx4_ASAP7_75t_SL

# The target is fixed in the first round: 350 ps, or the slower root's
# expected routed mean where that is already above it. Each round then
# adds to the roots still 10 ps or more below the target as many buffers
# as the gap holds at 30 ps a buffer, an upper bound at SS, so a chain
# never overshoots by more than half a buffer (a BUFx4 adds about 20 ps).
# A target that followed the roots would ratchet: each root's last buffer
# puts it above the other, which then follows (ten rounds of it took both
# roots to 410 ps in a trial). The first buffer after a switch can even
# speed its root up, since it takes the tree's load off the switch's
# output cell.
set roots {core_w u_core_switch smp_w u_smp_switch}
set target {}
for {set round 0} {$round < 12} {incr round} {
  set means [clock_sink_means slow]
  set routed {}
  foreach {clock switch} $roots {
    lassign [dict get $means $clock] mean count
    dict set routed $clock [expr {$mean - [dict get $estimate_offset $clock]}]
    utl::info FLW 732 [format "%s: %d sinks, mean insertion %.1f ps estimated, %.1f ps expected routed" \
      $clock $count $mean [dict get $routed $clock]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max $insertion_target {*}[dict values $routed]]
    utl::info FLW 736 [format "root delay target %.1f ps expected routed" $target]
  }
  set inserted 0
  foreach {clock switch} $roots {
    set deficit [expr {$target - [dict get $routed $clock]}]
    if {$deficit < 10.0} continue
    set count [expr {max(1, int($deficit / 30.0))}]
    root_delay_insert $switch $delay_cell $count
    utl::info FLW 733 "$count $delay_cell added on the $clock root"
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
report_clock_skew

# Setup and hold on the built tree. DUC_CTS_REPAIR=0 leaves repair out, to
# judge a tree on its own.
if {![info exists ::env(DUC_CTS_REPAIR)] || $::env(DUC_CTS_REPAIR)} {
  # Clock gates are never copied or resized here: every ICG master is in
  # DONT_USE_CELLS, and gate cloning is off
  repair_timing_helper -skip_gate_cloning
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

# From here on only the switches' clock cells stay locked, with the taps
# and end caps. Everything else of the tree may move a little in later
# legalization, where repair sizes up a neighbour.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [clock_structure_cell $inst]} {
    $inst setPlacementStatus PLACED
  }
}
