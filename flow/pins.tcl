# Pin placement: south buses in the front end's order, AHB-Lite and scan on
# the west edge, clocks and resets at the centre of the north edge

source flow/setup.tcl

set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Bus bits in ascending order
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread evenly over one stretch of an edge, in list order
proc spread {pins layer edge from to} {
  upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  set pitch [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $pitch / 2}]
  foreach pin $pins {
    switch $edge {
      south { set location [list $position $die_ly] ; set size {0.024 0.48} }
      north { set location [list $position $die_uy] ; set size {0.024 0.48} }
      west  { set location [list $die_lx $position] ; set size {0.48 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# South edge, west to east: antenna 0 samples under antenna 0's macros,
# subcarriers under the transform macros, antenna 1 samples under antenna 1's
set antenna0_pins [concat [bus tx_data 0 31] tx_valid tx_sync]
set subcarrier_pins [concat [bus sc_data 0 63] sc_valid sc_last sc_ready [bus sc_carrier 0 1]]
set antenna1_pins [bus tx_data 32 63]
set edge_margin 2.0
spread $antenna0_pins M5 south [expr {$core_lx + $edge_margin}] [expr {[dict get $macro_x u_obuf0_2] + $macro_width}]
spread $subcarrier_pins M5 south [dict get $macro_x u_tbuf0] [expr {[dict get $macro_x u_tbuf3] + $macro_width}]
spread $antenna1_pins M5 south [dict get $macro_x u_obuf1_0] [expr {$core_ux - $edge_margin}]

# West edge beside the logic band, north to south: AHB-Lite, then scan
set ahb_pins [concat hsel [bus haddr 0 11] [bus htrans 0 1] hwrite [bus hsize 0 2] [bus hwdata 0 31] \
  hready hreadyout [bus hrdata 0 31] hresp]
set scan_pins [concat scan_en scan_mode [bus scan_in 0 7] [bus scan_out 0 7]]
spread [lreverse [concat $ahb_pins $scan_pins]] M4 west [expr {$core_ly + $edge_margin}] [expr {$band_top - $edge_margin}]

# North edge, in the centre gap between the two macro halves
set clock_pins {core_w core_n smp_w smp_n hclk scan_clk rst_n hresetn}
set gap_lx [expr {[dict get $macro_x u_tbuf1] + $macro_width}]
set gap_ux [dict get $macro_x u_tbuf2]
set gap_centre [expr {($gap_lx + $gap_ux) / 2}]
set clock_pitch 2.0
set half_span [expr {$clock_pitch * [llength $clock_pins] / 2}]
spread $clock_pins M5 north [expr {$gap_centre - $half_span}] [expr {$gap_centre + $half_span}]
