# Before the tree: the clock switches under the clock pins, clock wires
# estimated on M5, where the tree is routed, and the macros' clock pins off
# their nets

source flow/clock.tcl
source flow/setup.tcl

clock_switches_place $band_top

set_wire_rc -clock -layer M5
set ::sram_clock_nets [sram_clocks_detach]
utl::info FLW 730 "[dict size $::sram_clock_nets] macro clock pins detached"
