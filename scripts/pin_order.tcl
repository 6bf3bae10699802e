# Rows of the pin order file, from a database or from the file

set pin_order_header {# Pin order of duc, one signal pin a row. The south and north edges run west
# to east and the west and east edges north to south, and the position is
# the pin centre along its edge in um. flow/pins.tcl places the pins from
# this file, scripts/write_pin_order.tcl writes it from a database and
# scripts/check_pin_order.tcl holds a database to it.
name	edge	layer	position}

set pin_order_edges {south west north east}

# Rows {name edge layer position} of every signal pin, each edge in order
proc pin_order_from_block {block} {
  global pin_order_edges
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "$name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set centre [expr {[$box yMin] + [$box yMax]}]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set centre [expr {[$box yMin] + [$box yMax]}]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set centre [expr {[$box xMin] + [$box xMax]}]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set centre [expr {[$box xMin] + [$box xMax]}]
    } else {
      error "$name lies on no edge of the die"
    }
    set position [string trimright [string trimright [format %.4f [expr {$centre / (2.0 * $dbu)}]] 0] .]
    lappend rows [list $name $edge [[$box getTechLayer] getName] $position]
  }
  return [pin_order_sort $rows]
}

# Edges in the file's order, and along each edge in its direction
proc pin_order_sort {rows} {
  global pin_order_edges
  set sorted {}
  foreach edge $pin_order_edges {
    set along [lsearch -all -inline -index 1 -exact $rows $edge]
    if {$edge in {south north}} {
      lappend sorted {*}[lsort -real -increasing -index 3 $along]
    } else {
      lappend sorted {*}[lsort -real -decreasing -index 3 $along]
    }
  }
  return $sorted
}

proc pin_order_write {rows path} {
  global pin_order_header
  set stream [open $path w]
  puts $stream $pin_order_header
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

# Rows of the file as written, in its own order
proc pin_order_read {path} {
  set stream [open $path]
  set rows {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line] || [string match name\t* $line]} {
      continue
    }
    set row [split $line \t]
    if {[llength $row] != 4} {
      error "$path: cannot read the line '$line'"
    }
    lappend rows $row
  }
  close $stream
  return $rows
}
