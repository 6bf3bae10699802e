# Keep-outs around the macro row
#
# The channels between facing macros carry the macros' pin wiring, and later
# their hold buffers. A soft blockage did not keep logic out of them (the
# legalizer filled the channel tops beside the read data pins), so the
# placement stages get a hard one. The clock tree stage removes it before
# hold repair.

source flow/setup.tcl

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
