# Root delay on the routed database
#
# The placement estimates read the tree about 40 ps slower than the routed
# and extracted database, so a root can come in under the 350 ps insertion
# target. Its missing delay goes in one place, after the switch output, as
# the clock stage adds it: BUFx4 cells beside the output cell, shared by the
# W and N paths. Extracted parasitics give the latencies, the new buffers'
# short wires are left out. The buffers are then placed and routed
# incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/clock.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_clock_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_clock_eco.spef
}

set ::clock_tree_built 1
source constraints/func_w.sdc

set insertion_target 350.0
set tolerance 6.0
set delay_cell BUFx4_ASAP7_75t_SL
set roots {core_w u_core_switch smp_w u_smp_switch}
set added {}
remove_fillers
global_route -start_incremental
for {set round 0} {$round < 8} {incr round} {
  set means [clock_sink_means slow]
  set inserted 0
  foreach {clock switch} $roots {
    lassign [dict get $means $clock] mean count
    utl::info FLW 780 [format "%s: %d sinks, mean latency %.1f ps" $clock $count $mean]
    if {$insertion_target - $mean > $tolerance} {
      root_delay_insert $switch $delay_cell 1
      dict incr added $clock
      incr inserted
    }
  }
  if {$inserted == 0} break
}
utl::info FLW 781 "root delay buffers added: $added"

# Place the new cells only, then route what changed
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*_switch_delay* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend new_cells $inst
  }
}
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/clock_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_clock_eco.odb
