# Clocks on their ports, with derates (ps)

set core_w_period   813.8
set core_n_period   1627.6
set hclk_period     4000.0
set scan_clk_period 10000.0

create_clock -name core_w -period $core_w_period [get_ports core_w]
create_clock -name core_n -period $core_n_period [get_ports core_n]

# The sample clocks rise with every tenth rising edge of their core clock.
create_clock -name smp_w -period [expr {10 * $core_w_period}] -waveform [list 0 [expr {5 * $core_w_period}]] [get_ports smp_w]
create_clock -name smp_n -period [expr {10 * $core_n_period}] -waveform [list 0 [expr {5 * $core_n_period}]] [get_ports smp_n]

create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 25  [get_clocks core_w]
set_clock_uncertainty -setup 49  [get_clocks core_n]
set_clock_uncertainty -setup 245 [get_clocks smp_w]
set_clock_uncertainty -setup 489 [get_clocks smp_n]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_w core_n smp_w smp_n hclk scan_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
