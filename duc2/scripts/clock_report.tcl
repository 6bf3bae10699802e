# Insertion delay and skew of release 2.0's core and sample trees in one
# mode, at SS, from the routed database and its extracted parasitics
#
# CLOCK_ODB, CLOCK_SPEF, CLOCK_MODE (func_w or func_n) and CLOCK_REPORT come
# from make. Insertion is the mean latency of the rising clock edge from the
# clock pins to the flops of the core and sample roots together, and skew is
# the spread of those latencies, as the specification states both. The
# latency is the one that the port budgets count from (sign-off's
# clock_arrival procedures): without the 5% OCV derate, which is a margin of
# the timing checks and not a property of the tree, and without the delay of
# the driver outside the pin. The derated arrival is printed beside it. The
# eleven macros' clock pins are listed with their offset from the mean, and
# the skew that the check holds to its limit spans the flops and these pins
# together, the staging macro's among the core sinks. The switches' own
# flops run on the switch inputs and are not sinks of either root.

set insertion_target 350.0
set insertion_tolerance 17.5
set skew_limit 80.0
set macro_count 11

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(CLOCK_ODB)

if {$::env(CLOCK_SPEF) ne "placement" && ![file exists $::env(CLOCK_SPEF)]} {
  utl::error FLW 770 "no parasitics: $::env(CLOCK_SPEF)"
}
# CLOCK_SPEF=placement estimates the wires instead, for a database before routing
if {$::env(CLOCK_SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

set mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
source constraints/$mode.sdc
# Constraints that an ECO adds to the mode's own
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    source $file
  }
}
set_propagated_clock [all_clocks]
switch $mode {
  func_w { set roots {core_w smp_w} }
  func_n { set roots {core_n smp_n} }
  default { utl::error FLW 771 "no clock roots for mode $mode" }
}

# Sinks
set sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]] {
  set name [get_full_name $pin]
  if {[string match u_*_switch.* $name]} continue
  dict set sinks $name $pin
}

set report [open $::env(CLOCK_REPORT) w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}

emit "mode $mode corner SS, parasitics [file tail $::env(CLOCK_SPEF)]"
# Latency of every register clock pin, in ps, at the one corner loaded
set latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  if {[lsearch -exact $roots $clock] < 0} continue
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [expr {1e12 * [lindex $corners 1]}]
  }
}

set failed 0
set derated {}
set arrivals {}
set macro_arrivals {}
set unclocked 0
dict for {name pin} $sinks {
  set clocks [get_full_name [get_property $pin clocks]]
  set clock [lsearch -inline -exact $clocks [lindex $roots 0]]
  if {$clock eq ""} {
    set clock [lsearch -inline -exact $clocks [lindex $roots 1]]
  }
  if {$clock eq ""} {
    if {[llength $clocks] == 0} {
      incr unclocked
      if {$unclocked <= 10} {
        emit "unclocked sink $name"
      }
    }
    continue
  }
  if {![dict exists $latency $name]} {
    utl::error FLW 772 "no clock latency at $name"
  }
  set arrival [dict get $latency $name]
  if {[string match */clk $name]} {
    dict set macro_arrivals $name $arrival
    continue
  }
  dict lappend arrivals $clock $arrival
  lappend derated [get_property $pin arrival_max_rise]
}

set all {}
foreach clock $roots {
  if {![dict exists $arrivals $clock]} {
    utl::error FLW 773 "no sink of $clock"
  }
  set values [dict get $arrivals $clock]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  emit [format "clock %-7s sinks %6d  mean %6.1f ps  min %6.1f ps  max %6.1f ps" \
    $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
emit [format "core and sample flops together: %d  mean insertion %.1f ps  skew %.1f ps" [llength $all] $mean $skew]
emit [format "with the 5%% late derate and the pin's driver: mean arrival %.1f ps, spread %.1f ps" \
  [expr {[tcl::mathop::+ {*}$derated] / [llength $derated]}] \
  [expr {[tcl::mathfunc::max {*}$derated] - [tcl::mathfunc::min {*}$derated]}]]
dict for {name arrival} $macro_arrivals {
  emit [format "macro %-28s %6.1f ps  (%+.1f ps from the flops' mean)" $name $arrival [expr {$arrival - $mean}]]
}
if {[dict size $macro_arrivals] != $macro_count} {
  emit "expected $macro_count macro clock pins, found [dict size $macro_arrivals]"
  set failed 1
}
set with_macros [concat $all [dict values $macro_arrivals]]
set skew_all [expr {[tcl::mathfunc::max {*}$with_macros] - [tcl::mathfunc::min {*}$with_macros]}]
emit [format "flops and macro clock pins together: %d  skew %.1f ps" [llength $with_macros] $skew_all]

proc verdict {name value limit pass} {
  global failed
  if {!$pass} {
    set failed 1
  }
  emit [format "CHECK %-22s %8.1f  %-14s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}
verdict insertion_$mode $mean "350 +- 17.5" [expr {abs($mean - $insertion_target) <= $insertion_tolerance}]
verdict skew_$mode $skew_all "<= 80" [expr {$skew_all <= $skew_limit}]
verdict unclocked_sinks_$mode $unclocked "0" [expr {$unclocked == 0}]
close $report
if {$failed} {
  exit 1
}
