# Mode N: core_n and smp_n on the core and sample roots

source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# Functional mode: the scan override and the scan enable are off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Mode N: the W inputs of the core and sample switches are off.
set_case_analysis 0 [get_pins {u_core_switch.u_out/B u_smp_switch.u_out/B}]

set core_clock core_n
set sample_clock smp_n
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/switches.sdc
source constraints/scan_functional.sdc
