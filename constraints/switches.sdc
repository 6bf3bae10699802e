# Synchronizers of the clock switches
#
# Needs core_clock, the clock of the core root in the mode.
#
# Each switch takes its select into both input domains and crosses each
# side's enable into the other, and duc_ctrl takes sel_b_active back into the
# core. Each level is held until the far side has followed, so one period of
# the fastest clock bounds every path from another clock into these first
# stages, and hold cannot fail.
set switch_clocks {core_w core_n smp_w smp_n scan_clk}
foreach {stages own_clock} [list \
    {u_core_switch.a_stage0*} core_w \
    {u_core_switch.b_stage0*} core_n \
    {u_smp_switch.a_stage0*} smp_w \
    {u_smp_switch.b_stage0*} smp_n \
    {u_ctrl.u_active_sync.stage0*} $core_clock] {
  set foreign_clocks [get_clocks [lsearch -all -inline -not -exact $switch_clocks $own_clock]]
  # Bound on a synchronizer input, as above
  set_max_delay $core_w_period -ignore_clock_latency -from $foreign_clocks -to [get_cells $stages]
  # No hold check on a synchronizer input, as above
  set_false_path -hold -from $foreign_clocks -to [get_cells $stages]
}

# sel_b_active leaves the core switch from its core_n side, ahead of the
# tree, and duc_ctrl reads it only through u_active_sync, waiting for the
# synchronized level before it goes on. In mode N the core root runs on
# core_n too, so the timer checks hold across the 400 ps of tree between the
# two ends. The level changes once a mode switch and no cycle of its capture
# matters (the bench's switch run covers the handshake), so that hold check
# is cut.
set_false_path -hold -from [get_cells u_core_switch.sel_b_active*] -to [get_cells u_ctrl.u_active_sync.stage0*]
