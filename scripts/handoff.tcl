# Hand-off views of one mode at one corner: a Liberty timing model, with the
# SS run the mode's constraints as read (one file), and with the first run
# the abstract LEF and the netlist
#
# HANDOFF_MODE, HANDOFF_CORNER (SS or FF), HANDOFF_LIBERTY (that corner's
# files), HANDOFF_ODB, HANDOFF_SPEF and HANDOFF_OUT come from make. One
# corner is loaded in each session, so a fast view never carries slow
# delays. The mode's SDC sets a BUFx4 driver on every input, and the model's
# input arcs include it, as the port budgets do.

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name duc_${mode}_${corner} $out/duc_${mode}_${corner}.lib
if {$mode eq "func_w" && $corner eq "SS"} {
  write_abstract_lef $out/duc.lef
  write_verilog $out/duc.v
}
if {$corner eq "SS"} {
  write_sdc -no_timestamp $out/duc_$mode.sdc
}
