# Release 1.1: asynchronous clears inside the functional clock switches
#
# Read after the mode's own constraints, whose switch section bounds the
# paths into a_stage0.
#
# The b side's enable clears both a-side flops while rst_n is low. The clear
# is released when that enable falls, while a_enable's input is still 0 and
# a_stage0 takes the new request as a first stage, so the release needs no
# removal check and one period of the fastest clock bounds its recovery, as
# for the other switch crossings.
foreach {flops own_clock} {u_core_switch.a_enable* core_w u_smp_switch.a_enable* smp_w} {
  set foreign_clocks [get_clocks [lsearch -all -inline -not -exact $switch_clocks $own_clock]]
  set_max_delay $core_w_period -ignore_clock_latency -from $foreign_clocks -to [get_cells $flops]
  set_false_path -hold -from $foreign_clocks -to [get_cells $flops]
}

# a_wait clears b_enable six clk_a edges into a reset. A running b input has
# cleared b_enable two of its edges after rst_n fell, before that, and a
# stopped one gives no edge to time against. The clear is released when
# rst_n rises, while b_enable's input (b_stage0, held clear by rst_n) is 0.
# No removal check is therefore needed, and one period of the fastest clock
# bounds the path, as for the other switch crossings.
foreach switch {u_core_switch u_smp_switch} {
  set_max_delay $core_w_period -ignore_clock_latency -from [get_cells $switch.a_wait*] -to [get_cells $switch.sel_b_active*]
  set_false_path -hold -from [get_cells $switch.a_wait*] -to [get_cells $switch.sel_b_active*]
}
