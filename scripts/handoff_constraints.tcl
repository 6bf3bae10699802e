# A mode's constraints as the hand-off views read them (needs mode)

set scan_gate_pins {u_core_switch.u_out/A2 u_smp_switch.u_out/A2 u_ahb_switch.u_out/A2}

# Optional settings of the reading session
if {![info exists handoff_input_drivers]} {
  set handoff_input_drivers 1
}
if {![info exists handoff_edge_budgets]} {
  set handoff_edge_budgets 0
}

# The clock ports get no driving cell while the SDC is read, because
# write_timing_model counts a clock port's driver into every arc of the
# model. With handoff_input_drivers at 0 no input gets one, since the model
# would count the driver of a data input into its constraints as well, and
# OpenSTA cannot remove a driving cell once it is set.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  global handoff_input_drivers
  if {!$handoff_input_drivers} {
    return
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# With handoff_edge_budgets at 1 the port budgets count from the clock edge
# at the pin instead of the mean arrival at the registers, as a model must,
# since it has no registers to refer to.
foreach command {set_input_delay set_output_delay} {
  rename $command handoff_$command
  proc $command {args} [string map [list COMMAND handoff_$command] {
    global handoff_edge_budgets
    set index [lsearch -exact $args -reference_pin]
    if {$handoff_edge_budgets && $index >= 0} {
      set args [lreplace $args $index [expr {$index + 1}]]
    }
    COMMAND {*}$args
  }]
}

# scan_mode is held at 0 on the switches' output gates instead of at its
# port. From the port the constant reaches the enable of the AHB switch's
# clock gate, and OpenSTA passes no rising edge through a clock gate whose
# enable is held at 1, so the hclk registers would go unclocked, the AHB
# budgets would lose their reference register and the model its AHB arcs.
# scan_mode reaches nothing but the three switches.
rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis {value objects} {
  global scan_gate_pins
  set kept {}
  set moved 0
  foreach object $objects {
    if {$value eq "0" && [get_full_name $object] eq "scan_mode"} {
      set moved 1
    } else {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    handoff_set_case_analysis $value $kept
  }
  if {$moved} {
    handoff_set_case_analysis 0 [get_pins $scan_gate_pins]
  }
}

set ::clock_tree_built 1
source constraints/$mode.sdc
# Constraints that an ECO adds to the mode's own
if {[info exists ::env(EXTRA_SDC)]} {
  foreach file $::env(EXTRA_SDC) {
    source $file
  }
}
set_propagated_clock [all_clocks]

foreach command {set_driving_cell set_input_delay set_output_delay set_case_analysis} {
  rename $command ""
  rename handoff_$command $command
}
