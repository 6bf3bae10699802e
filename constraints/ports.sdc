# Ports by interface in the functional modes (ps, fF)
#
# Needs sample_clock, the sample clock of the mode. Every budget counts from
# the mean arrival of its clock at the registers.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set sample_period [get_property [get_clocks $sample_clock] period]

# Subcarrier input
set subcarrier_inputs [get_ports {sc_data[*] sc_valid sc_last}]
set subcarrier_outputs [get_ports {sc_ready sc_carrier[*]}]
set_input_delay {*}[at_mean_arrival $sample_clock] -max [expr {0.40 * $sample_period}] $subcarrier_inputs
set_input_delay {*}[at_mean_arrival $sample_clock] -min 0 $subcarrier_inputs
set_output_delay {*}[at_mean_arrival $sample_clock] -max [expr {0.40 * $sample_period}] $subcarrier_outputs
set_output_delay {*}[at_mean_arrival $sample_clock] -min 0 $subcarrier_outputs

# Sample output
set sample_outputs [get_ports {tx_data[*] tx_valid tx_sync}]
set_output_delay {*}[at_mean_arrival $sample_clock] -max [expr {0.45 * $sample_period}] $sample_outputs
set_output_delay {*}[at_mean_arrival $sample_clock] -min 0 $sample_outputs

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}[at_mean_arrival hclk] -max 2200 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_clk_period}] $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_clk_period}] $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs
