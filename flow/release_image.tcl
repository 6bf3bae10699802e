# Rectangles of the README picture: die, macros, cells by unit, clock
# structure and the routed wires of the clock trunks

read_db $::env(RELEASE_IMAGE_ODB)
set block [ord::get_db_block]
set output [open $::env(RELEASE_IMAGE_RECTS) w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set die [$block getDieArea]
puts $output "dbu [$block getDefUnits]"
puts $output [box_line die duc $die]
puts $output [box_line core duc [$block getCoreArea]]

# Macros and the cells to colour
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    puts $output [box_line macro [lindex [split [$inst getName] .] 0] [$inst getBBox]]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# Unit seeds: the top-level instance in a cell's own name, else in the name
# of the net that it drives
set unit {}
foreach inst $cells {
  set id [$inst getId]
  if {[regexp {^(u_[^.]+)\.} [$inst getName] -> prefix]} {
    dict set unit $id $prefix
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [regexp {^(u_[^.]+)\.} [$net getName] -> prefix]} {
      dict set unit $id $prefix
    }
  }
}

# Synthesis flattened most of the logic into cells named only by number
# (_068828_), so each such cell takes the unit that most of its neighbours
# on signal nets have. Nets with more than 40 pins (resets, enables, scan
# enable) are left out, since they cross every unit.
set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set terms [$net getITerms]
  if {[llength $terms] > 40} continue
  set ids [lmap term $terms {[$term getInst] getId}]
  foreach id $ids {
    dict lappend neighbours $id {*}$ids
  }
}
set open [lmap inst $cells {
  set id [$inst getId]
  if {[dict exists $unit $id]} continue
  set id
}]
for {set pass 1} {$pass <= 40 && [llength $open] > 0} {incr pass} {
  set still {}
  set labels {}
  foreach id $open {
    set votes {}
    if {[dict exists $neighbours $id]} {
      foreach other [dict get $neighbours $id] {
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $id
      continue
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    lappend labels $id $best
  }
  if {[llength $labels] == 0} break
  dict for {id best} $labels {
    dict set unit $id $best
  }
  set open $still
}
utl::info FLW 790 "[llength $cells] cells, [expr {[llength $cells] - [llength $open]}] with a unit after $pass passes"

# Clock structure by name, as flow/cts_pre.tcl builds it. Repair buffers
# keep a neutral colour, since they belong to no unit.
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clock_(core|smp|ahb)_trunk_} $name -> root]} {
    set group trunk_$root
  } elseif {[regexp {^clock_(core|smp)_tree(_[0-9]+)?$} $name -> root]} {
    set group trunk_$root
  } elseif {[regexp {^clock_(core|smp)_tree_[0-9]+_[0-9]+$} $name -> root]} {
    set group tap_$root
  } elseif {[regexp {^(clock_|clkbuf_|clkload|eco_clock|[a-z_]+_pin_buffer$)} $name] || [string match ICG* $master]} {
    set group clock_cell
  } elseif {[regexp {^(place|hold|rebuffer|wire|input|output|load_slew|clone|split)[0-9_]} $name]} {
    set group repair
  } elseif {[dict exists $unit [$inst getId]]} {
    set group [dict get $unit [$inst getId]]
  } else {
    set group none
  }
  puts $output [box_line cell $group [$inst getBBox]]
}

# Routed wires of the trunks: the net into each trunk's first buffer and
# the outputs of the trunk and tree buffers above the taps
set trunk_nets {}
foreach inst $cells {
  set name [$inst getName]
  if {[regexp {^clock_(core|smp|ahb)_trunk_1$} $name -> root]} {
    dict set trunk_nets [[$inst findITerm A] getNet] $root
  }
  if {[regexp {^clock_(core|smp|ahb)_(trunk_[0-9]+|tree|tree_[0-9]+)$} $name -> root]} {
    dict set trunk_nets [[$inst findITerm Y] getNet] $root
  }
}
if {[dict size $trunk_nets] == 0} {
  utl::error FLW 792 "no clock trunk buffers (clock_*_trunk_1) in the database"
}
set decoder [odb::dbWireDecoder]
dict for {net root} $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 791 "clock net [$net getName] has no routed wire"
  }
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        puts $output "wire $root [concat $last $point]"
      }
      set last $point
    }
  }
}
close $output
