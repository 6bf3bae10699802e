# Mode W: core_w and smp_w on the core and sample roots

source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# Functional mode: the scan override and the scan enable are off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Mode W: the N inputs of the core and sample switches are off.
set_case_analysis 0 [get_pins {u_core_switch.u_out/C u_smp_switch.u_out/C}]

set core_clock core_w
set sample_clock smp_w
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/switches.sdc
source constraints/scan_functional.sdc
