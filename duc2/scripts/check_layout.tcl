# Layout targets of release 2.0's final database that sign-off does not
# measure

source scripts/check_common.tcl
source scripts/pin_order.tcl

# Utilization at the start of the flow and now
set floorplan_odb $::env(LAYOUT_FLOORPLAN_ODB)
if {[file exists $floorplan_odb]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set start [expr {100 * [utilization [[$floorplan_db getChip] getBlock]]}]
  check utilization_start [format %.1f%% $start] 52+-1.5% [expr {abs($start - 52) <= 1.5}]
  odb::dbDatabase_destroy $floorplan_db
} else {
  check utilization_start missing 52+-1.5% 0
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(LAYOUT_ODB)"

# The ceiling is the one that the floorplan check holds the placed block to.
set final [expr {100 * [utilization $block]}]
check utilization_final [format %.1f%% $final] <=65% [expr {$final <= 65}]

# Outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
puts [format "die %.3f by %.3f um" $width $height]
check die_width_over_height [format %.3f $aspect] 1.2..1.5 [expr {$aspect >= 1.2 && $aspect <= 1.5}]

# SLVT share of the standard cells in the netlist, fill and taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[string match *SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts "$slvt SLVT of $cells standard cells"
check slvt_share [format %.1f%% $share] <=25% [expr {$cells > 0 && $share <= 25}]

# Routing layers: every shape and via of a signal net on M7 or below, and
# the block's own grid below the top's M8 straps as well
proc box_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set routed 0
set high_signals {}
set high_supply 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set levels {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend levels [box_level $box]
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach level $levels {
      if {$level > $top_level} {
        incr high_supply
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
      } elseif {[$decoder getLayer] ne "NULL"} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      }
    }
  }
  if {[tcl::mathfunc::max 0 {*}$levels] > $top_level} {
    lappend high_signals [$net getName]
  }
}
foreach name [lrange $high_signals 0 9] {
  puts "  signal net $name is routed above M7"
}
check routed_signal_nets $routed >0 [expr {$routed > 0}]
check signal_nets_above_M7 [llength $high_signals] 0 [expr {[llength $high_signals] == 0}]
check supply_shapes_above_M7 $high_supply 0 [expr {$high_supply == 0}]

# Macro row: position and orientation from the flow's own row geometry
source duc2/flow/setup.tcl
set misoriented 0
set moved 0
set found 0
foreach {prefix facing} $macro_row {
  set matches {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $macro_master && [string match "$prefix.*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    puts "  [llength $matches] macros under $prefix"
    incr misoriented
    continue
  }
  incr found
  set inst [lindex $matches 0]
  set orientation [macro_orientation $prefix $facing]
  if {[$inst getOrient] ne $orientation} {
    puts "  [$inst getName] is [$inst getOrient], planned $orientation"
    incr misoriented
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set planned_y [macro_y_of $prefix]
  if {abs($x - [dict get $macro_x $prefix]) > 0.001 || abs($y - $planned_y) > 0.001} {
    puts [format "  %s stands at %.3f %.3f, planned %.3f %.3f" [$inst getName] $x $y [dict get $macro_x $prefix] $planned_y]
    incr moved
  }
}
check macros_misoriented $misoriented 0 [expr {$misoriented == 0}]
check macros_moved $moved 0 [expr {$found == [llength $macro_row] / 2 && $moved == 0}]

# Pins: side, layer and order on each edge, north pins in the centre gap and
# west pins below the macro row as planned
lassign [pin_misses $block [expr {round($gap_lx * $dbu)}] [expr {round($gap_ux * $dbu)}] [expr {round($band_top * $dbu)}]] \
  off_side out_of_order unlisted
foreach message [concat $off_side $out_of_order $unlisted] {
  puts "  $message"
}
check pins_off_side [llength $off_side] 0 [expr {[llength $off_side] == 0}]
check pins_out_of_order [llength $out_of_order] 0 [expr {[llength $out_of_order] == 0}]
check pins_unlisted [llength $unlisted] 0 [expr {[llength $unlisted] == 0}]

# The order of release 1.x: name, edge and layer of every pin as recorded in
# flow/pin_order.tsv, in the same sequence. Only the positions move.
set recorded [lmap row [pin_order_read flow/pin_order.tsv] {lrange $row 0 2}]
set placed [lmap row [pin_order_from_block $block] {lrange $row 0 2}]
set moved_in_order 0
foreach recorded_row $recorded placed_row $placed {
  if {$recorded_row ne $placed_row} {
    if {$moved_in_order < 10} {
      puts "  pin order differs from flow/pin_order.tsv: {$recorded_row} recorded, {$placed_row} placed"
    }
    incr moved_in_order
  }
}
check pins_off_recorded_order $moved_in_order 0 [expr {$moved_in_order == 0}]

if {$failures} {
  puts "layout checks: $failures failed"
  exit 1
}
puts "layout checks passed"
