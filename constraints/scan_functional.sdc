# Chain ports in the functional modes
#
# scan_clk reaches no register here, so the paths from scan_in and to
# scan_out cross between scan_clk and a functional root. scan_en is 0, so they
# carry nothing, and one scan period bounds them.
set functional_clocks [get_clocks {core_w core_n smp_w smp_n hclk}]
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $functional_clocks
set_false_path -hold -from [get_ports {scan_in[*]}] -to $functional_clocks
set_max_delay $scan_clk_period -ignore_clock_latency -from $functional_clocks -to [get_ports {scan_out[*]}]
set_false_path -hold -from $functional_clocks -to [get_ports {scan_out[*]}]
