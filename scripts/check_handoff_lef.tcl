# Read-back of the abstract LEF beside the final DEF

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_def $::env(READBACK_DEF)
read_lef $::env(READBACK_LEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_level [[$tech findLayer M7] getRoutingLevel]

set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster duc]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(READBACK_LEF) defines no macro duc"
}

set differences 0
proc differ {text} {
  global differences
  incr differences
  puts "differs: $text"
}

proc box_text {layer box} {
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline
if {[$die xMin] != 0 || [$die yMin] != 0} {
  differ "the die does not start at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  differ "LEF size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy] (dbu)"
}

# Pins: direction, use and every shape
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text [$box getTechLayer] $box]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [$box getTechLayer] $box]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $lef_pins $name]} {
    differ "$name is a pin of the DEF but not of the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] io_type sig_type lef_shapes
  dict unset lef_pins $name
  if {$io_type ne [$bterm getIoType]} {
    differ "$name is $io_type in the LEF and [$bterm getIoType] in the DEF"
  }
  if {$lef_shapes ne $shapes} {
    differ "$name has [llength $lef_shapes] shapes in the LEF, [llength $shapes] in the DEF, and they differ (first LEF [lindex $lef_shapes 0], first DEF [lindex $shapes 0])"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    foreach shape $lef_shapes {
      if {[lindex $shape 0] ne "M7"} {
        differ "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
  } else {
    incr signal_pins
    foreach shape $lef_shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 != [$die xMin] && $y0 != [$die yMin] && $x1 != [$die xMax] && $y1 != [$die yMax]} {
        differ "$name has a shape off the edge of the outline on $layer"
      }
    }
  }
}
foreach name [dict keys $lef_pins] {
  differ "$name is a pin of the LEF but not of the DEF"
}

# Obstructions
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    differ "obstruction on $name"
    continue
  }
  if {[lrange [box_text $layer $box] 1 end] eq $outline} {
    lappend covered $name
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level \
      && [$layer getName] ni $covered} {
    differ "the outline is not obstructed on [$layer getName]"
  }
}

if {$differences} {
  puts "lef read-back: FAIL, $differences differences between $::env(READBACK_LEF) and $::env(READBACK_DEF)"
  exit 1
}
puts "lef read-back: PASS, $signal_pins signal and $supply_pins supply pins of $::env(READBACK_DEF) agree with $::env(READBACK_LEF), obstructions cover M1 to M7"
