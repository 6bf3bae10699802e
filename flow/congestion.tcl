# Congestion after placement: global routing overflow by layer, a RUDY map
# of the estimated wire density, and the placement picture's rectangles

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RUDY: each net's half perimeter spread evenly over its bounding box, in
# 5 um tiles, against the tracks of M2 to M7 (about 128 per um)
set tile [expr {5 * $dbu}]
set columns [expr {int(ceil(double([$die dx]) / $tile))}]
set rows [expr {int(ceil(double([$die dy]) / $tile))}]
set supply 128.0
set demand [lrepeat [expr {$columns * $rows}] 0.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x1 - $x0, $dbu)}]
  set height [expr {max($y1 - $y0, $dbu)}]
  set density [expr {double($x1 - $x0 + $y1 - $y0) / ($width * $height)}]
  for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
    set overlap_x [expr {min($x0 + $width, ($column + 1) * $tile) - max($x0, $column * $tile)}]
    for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
      set overlap_y [expr {min($y0 + $height, ($row + 1) * $tile) - max($y0, $row * $tile)}]
      set index [expr {$row * $columns + $column}]
      lset demand $index [expr {[lindex $demand $index] + $density * $overlap_x * $overlap_y}]
    }
  }
}
set tile_area [expr {double($tile) * $tile}]
set peak 0.0
set crowded 0
set rudy {}
foreach value $demand {
  set ratio [expr {$value / $tile_area / $supply * $dbu}]
  lappend rudy $ratio
  set peak [expr {max($peak, $ratio)}]
  if {$ratio > 0.5} {
    incr crowded
  }
}
puts [format "RUDY: peak %.2f of the M2 to M7 tracks, %d of %d tiles above 0.50" $peak $crowded [llength $rudy]]

# The map as a PNG, north up, four pixels a tile: white is empty, red is
# full, black is over
set scale 4
set pixels ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $columns} {incr column} {
    set ratio [lindex $rudy [expr {$row * $columns + $column}]]
    if {$ratio > 1.0} {
      set colour [binary format ccc 0 0 0]
    } else {
      set fade [expr {int(255 * (1.0 - $ratio))}]
      set colour [binary format ccc 255 $fade $fade]
    }
    append line [string repeat $colour $scale]
  }
  append pixels [string repeat $line $scale]
}
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set png [open $::env(REPORTS_DIR)/rudy_place.png wb]
puts -nonewline $png [binary format H* 89504e470d0a1a0a]
puts -nonewline $png [png_chunk IHDR [binary format IIccccc [expr {$scale * $columns}] [expr {$scale * $rows}] 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $png [png_chunk IEND ""]
close $png

# Rectangles for the placement picture, and the cells by threshold voltage
set rects [open $::env(REPORTS_DIR)/place_rects.txt w]
puts $rects "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    # Flops keep their unit's name, so the picture shows the units
    if {![regexp {^(u_fft|u_window|u_accum0|u_accum1|u_sched|u_loader|u_regs|u_drain|u_ctrl)\.} [$inst getName] -> kind]} {
      set kind flop
    }
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $rects "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set mark [expr {int(1.2 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  puts $rects "pin [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]"
}
close $rects
set logic [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f%% of %d)" [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $logic}] $logic]
