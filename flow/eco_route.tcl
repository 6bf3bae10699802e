# Whole-block detailed route after the hold ECO
#
# The ECO passes (flow/eco.tcl) route only the nets that they change, with
# every other net held as fixed special wiring. The router keeps spacing to
# that wiring but not the corner-to-corner and end-of-line rules: the third
# pass's second run left 59 router-rule misses (Corner_Spacing on M2 and M3,
# end-of-line on M3) and 30 deck markers (M2.S.6, M3.S.6) at sign-off, all
# between a net that the ECO routed and a held neighbour, while the full
# route before the ECO had none. This session therefore takes the wires of
# every net off, keeps the guides (the global route's, and for the ECO's
# nets those of its incremental global routes), and routes the whole block
# again as the flow's detailed route does, with the same router settings.
# The fill is taken out for the route and placed again after it, as in the
# flow, where fill follows routing.

set start_time [clock seconds]
set database $::env(ECO_DB)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $database
set block [ord::get_db_block]

remove_fillers

set unwired 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "ECO route: [llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
puts "ECO route: wires of $unwired nets taken off, routing the block from its guides"

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations routing violations after the route"
if {![design_is_routed -verbose]} {
  error "ECO route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $database

set peak [exec awk {/VmHWM/ {print $2}} /proc/[pid]/status]
puts [format "ECO route: %d s, peak memory %.1f GB" [expr {[clock seconds] - $start_time}] [expr {$peak / 1048576.0}]]
exit [expr {$violations > 0}]
