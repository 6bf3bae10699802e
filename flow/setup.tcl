# Macro row geometry, shared by the pin, macro and keep-out scripts
#
# The ten macros stand in one row along the north core edge, west to east.
# Neighbours whose pins face each other leave a channel between them, those
# back to back abut, and the row's two halves sit in the corners, so all the
# width left over opens the centre gap.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set macro_master [[ord::get_db] findMaster fakeram7_2048x39]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel_width 12.0
set site_width 0.054

# Instance prefix and the side that its pins face. The master has its pins
# on its west edge with the clock at the north end, so a macro facing east is
# turned by R180 and one facing west is mirrored by MX. Both put the clock,
# address and control pins at the south end, next to the logic band.
set macro_row {
  u_obuf0_0 east  u_obuf0_1 west  u_obuf0_2 east  u_tbuf0 west  u_tbuf1 east
  u_tbuf2   west  u_tbuf3   east  u_obuf1_0 west  u_obuf1_1 east  u_obuf1_2 west
}
set half_count [expr {[llength $macro_row] / 4}]

# West half from the west core edge, east half from the east core edge. Each
# edge is snapped to the site grid, outwards from its corner.
set macro_x {}
set x $core_lx
set previous ""
foreach {prefix facing} [lrange $macro_row 0 [expr {2 * $half_count - 1}]] {
  if {$previous eq "east" && $facing eq "west"} {
    set x [expr {$x + $channel_width}]
  }
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  dict set macro_x $prefix $x
  set x [expr {$x + $macro_width}]
  set previous $facing
}
set x $core_ux
set previous ""
foreach {facing prefix} [lreverse [lrange $macro_row [expr {2 * $half_count}] end]] {
  if {$previous eq "west" && $facing eq "east"} {
    set x [expr {$x - $channel_width}]
  }
  set x [expr {$x - $macro_width}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  dict set macro_x $prefix $x
  set previous $facing
}

# The row hangs from the north core edge, lowered by less than one M4 pitch
# so that the pins of the flipped macros lie on M4 tracks. Off track, the
# detailed router cannot reach them (DRT-0419, then DRT-0255).
set m4_grid [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_grid 0]
set m4_step [expr {[lindex $m4_grid 1] - $m4_origin}]
set pin_box [[lindex [[$macro_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set macro_top [$core yMax]
set pin_y [expr {$macro_top - $pin_centre}]
set macro_top [expr {$macro_top - (($pin_y - $m4_origin) % $m4_step)}]
set macro_y [expr {($macro_top - [$macro_master getHeight]) / double($dbu)}]
set band_top $macro_y
