# Liberty model of one mode at one corner, and at SS the mode's SDC

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# One corner a session, so that a fast model never carries slow delays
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

# In shift, scan_en is released after the SDC is written. Held at 1 it holds
# every clock gate's test enable, OpenSTA then passes no scan_clk edge to the
# registers behind the gates, and the chains that end there would lose their
# scan_in and scan_out arcs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The model's input arcs include the BUFx4 driver and its output arcs the
# 10 fF load that the port budgets assume.
set library duc_${mode}_${corner}
set model $out/$library.lib
write_timing_model -library_name $library -cell_name duc $model

# Provenance in the library's comment, which the rebuilt check leaves out
set stream [open $model]
set text [read $stream]
close $stream
set note "$::env(HANDOFF_NOTE), mode $mode at $corner"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
  error "$model has no comment attribute"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
puts "$model written"
