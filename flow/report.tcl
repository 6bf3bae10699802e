# Timing of one mode after placement: setup at SS, hold at FF, and the
# failing paths summed up by the units they start and end in

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "3_place.odb"}]
set mode $::env(FLOW_MODE)
read_sdc constraints/$mode.sdc
if {[info exists ::env(MODE_SDC_EXTRA)]} {
  foreach sdc $::env(MODE_SDC_EXTRA) { read_sdc $sdc }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The unit of a register or port: its top-level instance
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Failing endpoints by start and end unit, with the worst slack
set groups {}
set setup_tns 0
set failing 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set setup_tns [expr {$setup_tns + [get_property $path slack]}]
  incr failing
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $groups $key] count worst endpoint
  if {$slack < $worst} {
    set worst $slack
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  dict set groups $key [list [incr count] $worst $endpoint]
}
# A new search frees the paths of the last one, so each slack is read at once.
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]
puts [format "mode %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints at SS; hold WNS %.1f ps at FF" \
  $mode $setup_wns $setup_tns $failing $hold_wns]
puts [format "%-34s %9s %10s  %s" "start -> end unit" endpoints "worst ps" "worst endpoint"]
foreach key [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst endpoint
  puts [format "%-34s %9d %10s  %s" $key $count [format %.1f $worst] $endpoint]
}

report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -sort_by_slack -digits 1
