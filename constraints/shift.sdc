# Mode shift: scan_clk on all three roots, chains shifting

source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# Scan shift: scan_mode selects scan_clk in every switch and scan_en holds
# every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

set core_clock scan_clk

# The switches' gated functional inputs are off in scan mode. Their clock
# gates close from scan_mode through a latch, which case analysis does not
# follow, so the constants are set on the output gates.
set_case_analysis 0 [get_pins {u_core_switch.u_out/B u_core_switch.u_out/C u_smp_switch.u_out/B u_smp_switch.u_out/C u_ahb_switch.u_out/B}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports
set shift_budget [expr {0.40 * $scan_clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $shift_budget $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Functional ports. With scan_en at 1 no flop takes its functional input, and
# the top reads no functional output while shifting, so these ports are not
# clocked here and one scan period bounds their paths.
set functional_inputs [get_ports {sc_data[*] sc_valid sc_last hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set functional_outputs [get_ports {sc_ready sc_carrier[*] tx_data[*] tx_valid tx_sync hreadyout hrdata[*] hresp}]
set_max_delay $scan_clk_period -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay $scan_clk_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# rst_n asserts asynchronously and is released through a synchronizer on
# each root, so it is bounded at one scan period and has no hold check.
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/switches.sdc
