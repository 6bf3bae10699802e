# A mode's SDC, and the slew that its input driver gives at each input

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

if {![llength $::env(HANDOFF_LIBERTY)]} {
  error "no Liberty files for $corner"
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Parasitics before the constraints, since the port budgets measure the tree
# while the SDC is read, and again after them, since a load set after
# read_spef is timed only once the SPEF is read again
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] handoff_constraints.tcl]
read_spef $::env(HANDOFF_SPEF)

if {$corner eq "SS"} {
  write_sdc -no_timestamp $out/duc_$mode.sdc
}

# Input slews for the model's session, which reads the SDC without the
# driving cells and sets these slews instead. The clock ports have no driver.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set slews $out/${mode}_${corner}_input_slews.tcl
set stream [open $slews w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_$edge]
      if {$slew <= 0} {
        error "$name has no driven $edge slew"
      }
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
  incr count
}
close $stream
if {!$count} {
  error "no input of $mode has a driven slew"
}
puts "$slews written, $count inputs"
