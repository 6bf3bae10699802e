# Keep-outs around the macro row
#
# The channels between facing macros carry the macros' pin wiring, their
# repair buffers and later their hold buffers, but no logic. A soft blockage
# alone let logic into the channel tops beside the far pins, so during
# global placement each keep-out stands as an exclusive region
# (duc2/flow/regions.tcl), and after it as a soft blockage again
# (duc2/flow/place_global.tcl).

source duc2/flow/setup.tcl

foreach {prefix facing} $macro_row {
  if {$facing ne "east"} {
    continue
  }
  set channel_lx [expr {[dict get $macro_x $prefix] + $macro_width}]
  set next [lindex $macro_row [expr {[lsearch -exact $macro_row $prefix] + 2}]]
  if {$next eq "" || [dict get $macro_x $next] - $channel_lx > 2 * $channel_width} {
    continue
  }
  create_blockage -region [list $channel_lx $macro_y [dict get $macro_x $next] $core_uy]
}

# Clock corridor: a strip down the centre gap from the clock pins to the
# band, with room at its top for the switches, so that the switches, the
# trunk and the descent from the pins stay clear of logic
create_blockage -region [list [expr {$gap_centre - 4.0}] $macro_y [expr {$gap_centre + 4.0}] $core_uy]
create_blockage -region [list [expr {$gap_centre - 12.0}] [expr {$core_uy - 14.0}] [expr {$gap_centre + 12.0}] $core_uy]

