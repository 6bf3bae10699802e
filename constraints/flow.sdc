# Implementation constraints: mode W with the scan clock live on every root
#
# The flow times one mode, so this file joins func_w and shift. scan_mode and
# scan_en stay free: with scan_en held at 1 OpenSTA passes no clock through
# the clock gates, and hold repair would then miss the gated chains.

source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# Mode W: the N inputs of the core and sample switches are off.
set_case_analysis 0 [get_pins {u_core_switch.u_out/C u_smp_switch.u_out/C}]

# The W clocks, the N clocks and scan_clk meet only at the switches' output
# gates, each of which passes one input at a time.
set_clock_groups -physically_exclusive -group {core_w smp_w hclk} -group {core_n smp_n} -group {scan_clk}

set core_clock core_w
set sample_clock smp_w
source constraints/ports.sdc
source constraints/crossings.sdc

# The switches' synchronizer bounds, as in the mode constraints: without them
# repair chases paths into the first stages that sign-off bounds by a period.
source constraints/switches.sdc
