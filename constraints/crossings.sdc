# Crossings between the AHB clock and the core, inside the clock switches,
# and from the asynchronous resets
#
# Needs core_clock, the core clock of the mode.

set core_period [get_property [get_clocks $core_clock] period]

# AHB to core. cfg_target and cfg_data are held while cfg_req is high, and
# duc_ctrl takes them two synchronizer stages after it sees cfg_req, so one
# core period bounds the request and the data, and hold cannot fail.
set ahb_to_core [get_cells {u_regs.cfg_req* u_regs.cfg_target* u_regs.cfg_data*}]
set_max_delay $core_period -ignore_clock_latency -from $ahb_to_core -to [get_clocks $core_clock]
set_false_path -hold -from $ahb_to_core -to [get_clocks $core_clock]

# Core to AHB. The acknowledge and the status levels enter synchronizers, and
# the engine counters are held by the core while the acknowledge is high, so
# one core period bounds them all.
set core_to_ahb [get_cells {u_regs.u_ack_sync.stage0* u_regs.u_status_sync.stage0* u_regs.busy_value* u_regs.points_value*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to $core_to_ahb
set_false_path -hold -from [get_clocks $core_clock] -to $core_to_ahb

# rst_n asserts asynchronously everywhere and is released through a
# synchronizer in each domain, so it is bounded at one core period and has
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn clears the reset synchronizer of the AHB side asynchronously and
# the capture stage of duc_regs synchronously. The top drives it like an AHB
# input, so the path inside gets what a 2.2 ns input delay leaves of hclk.
set_max_delay [expr {$hclk_period - 2200}] -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
