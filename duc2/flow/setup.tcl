# Macro row geometry, shared by the pin, macro, keep-out and clock scripts
#
# The eleven macros stand in one row along the north core edge. The west
# half runs from the west core edge and the east half from the east core
# edge, and all the width left over opens the centre gap between them.
# Neighbours whose pins face each other leave a channel between them, those
# back to back abut. The staging macro closes the west half beside the
# transform macros and shares its channel with u_tbuf1.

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

# Instance prefix and the side that its pins face, west to east. The master
# has its pins on its west edge with the clock at the north end, so a macro
# facing east is turned by R180 and one facing west is mirrored by MX. Both
# put the clock, address and control pins at the south end, next to the
# logic band.
set macro_row_west {
  u_obuf0_0 east  u_obuf0_1 west  u_obuf0_2 east  u_tbuf0 west  u_tbuf1 east  u_stage west
}
set macro_row_east {
  u_tbuf2 west  u_tbuf3 east  u_obuf1_0 west  u_obuf1_1 east  u_obuf1_2 west
}
set macro_row [concat $macro_row_west $macro_row_east]

# Macros turned with their read data to the band. Their read data pins lie
# at the south end, next to the logic, and their clock, address and control
# pins at the north end: R0 for pins facing west, MY for pins facing east.
# u_tbuf0's read data reached the readout and the engine 99 to 166 um up a
# channel, on Metal3 at up to 7 kOhm, and missed setup by 61 ps once routed.
# u_stage and u_tbuf2 had the earliest macro clock pins (40 and 28 ps before
# the flops' mean), which the longer clock wire up the channel delays.
set ::macro_read_south {u_tbuf0 u_stage u_tbuf2}

proc macro_orientation {prefix facing} {
  set south [expr {$prefix in $::macro_read_south}]
  if {$facing eq "east"} {
    return [expr {$south ? "MY" : "R180"}]
  }
  return [expr {$south ? "R0" : "MX"}]
}

# Each macro edge is snapped to the site grid, outwards from its corner, so
# no row keeps a sliver of a few sites beside a macro.
set macro_x {}
set x $core_lx
set previous ""
foreach {prefix facing} $macro_row_west {
  if {$previous eq "east" && $facing eq "west"} {
    set x [expr {$x + $channel_width}]
  }
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  dict set macro_x $prefix $x
  set x [expr {$x + $macro_width}]
  set previous $facing
}
set gap_lx $x
set x $core_ux
set previous ""
foreach {facing prefix} [lreverse $macro_row_east] {
  if {$previous eq "west" && $facing eq "east"} {
    set x [expr {$x - $channel_width}]
  }
  set x [expr {$x - $macro_width}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  dict set macro_x $prefix $x
  set previous $facing
}
set gap_ux $x
set gap_centre [expr {($gap_lx + $gap_ux) / 2}]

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
# A macro not mirrored has its pins at the same offsets from its south edge,
# so it stands lower by less than one M4 pitch, to put them on their tracks.
set macro_bottom [expr {round($macro_y * $dbu)}]
set macro_y_south [expr {($macro_bottom - (($macro_bottom + $pin_centre - $m4_origin) % $m4_step)) / double($dbu)}]
set band_top [expr {min($macro_y, $macro_y_south)}]
# read by the procedures below, since a hook sources this file inside a procedure
set ::macro_y $macro_y
set ::macro_y_south $macro_y_south

proc macro_y_of {prefix} {
  expr {$prefix in $::macro_read_south ? $::macro_y_south : $::macro_y}
}

# Top of the rows under the macro row, which end at the macros' halo once
# the floorplan has cut them
set rows_top 0
foreach row [$block getRows] {
  set top [[$row getBBox] yMax]
  if {$top <= round($band_top * $dbu) && $top > $rows_top} {
    set rows_top $top
  }
}
set rows_top [expr {$rows_top / double($dbu)}]
