# Shift timing with scan_en free, one corner a session

set corner $::env(SHIFT_CORNER)
source [file join [file dirname [info script]] check_common.tcl]

# Libraries of the one corner
if {[llength $::env(SHIFT_LIBERTY)] == 0} {
  error "no Liberty files for $corner"
}
foreach liberty $::env(SHIFT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(SHIFT_ODB)

# Parasitics go in before the constraints, because the port budgets measure
# the clock arrival while the SDC is read, and again after it, because a
# load set after read_spef is not timed until the SPEF is read once more.
set spef $::env(SHIFT_SPEF)
proc load_parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
if {$spef ne ""} {
  puts "$corner: $::env(SHIFT_ODB) with parasitics from $spef"
} else {
  puts "$corner: $::env(SHIFT_ODB) with no SPEF, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
}
load_parasitics

# Propagated clocks, and port budgets from the mean arrival of the tree
set clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
# Constraints that an ECO adds to the mode's own
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    source $file
  }
}
set_propagated_clock [all_clocks]
load_parasitics

# Scan flops whose clock pin sees no rising clock edge. A clock that case
# analysis stops inside a clock gate still shows in the pin's clock list, and
# the gate still passes its falling edge, so the search's own arrivals for a
# rise at the pin are read instead.
proc clocked {pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      if {[regexp {\(clock (ideal|prop)\)} [[$paths next] tag]]} {
        $paths finish
        return 1
      }
    }
    $paths finish
  }
  return 0
}
sta::worst_slack_cmd max
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set unclocked {}
foreach pin [get_pins -of_objects $scan_flops -filter "name == CLK"] {
  if {![clocked $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "[llength $scan_flops] scan flops"
foreach name [lrange $unclocked 0 9] {
  puts "  no clock at $name"
}
check shift_${corner}_unclocked_scan_flops [llength $unclocked] 0 \
  [expr {[llength $scan_flops] > 0 && [llength $unclocked] == 0}]

# Scan inputs that no path reaches
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
set untimed [regexp -all -line {/SI$} $unconstrained]
check shift_${corner}_untimed_scan_inputs $untimed 0 [expr {$untimed == 0}]

# Worst slack over every path, and over the scan hops alone
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach {name delay} {setup max hold min} {
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "$corner $name: $failing endpoints below zero slack"
  set slack [worst $delay]
  check shift_${corner}_${name}_slack_ps $slack >=0 [expr {$slack ne "none" && $slack >= 0}]
}
set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
set slack [worst min -to $scan_inputs]
check shift_${corner}_scan_hop_hold_slack_ps $slack >=0 [expr {$slack ne "none" && $slack >= 0}]

# Worst paths of each group, then the worst scan hop
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -digits 1
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 1
report_checks -path_delay min -to $scan_inputs -format full_clock_expanded -digits 1

if {$failures} {
  puts "shift timing at $corner: $failures failed"
  exit 1
}
puts "shift timing at $corner passed"
