# Shared by the project's own layout, floorplan and timing checks

# One result line, counted in failures when it misses
set failures 0
proc check {name value limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "CHECK $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# Standard cells and macros over the core, fill and taps left out
proc utilization {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# Pins of each edge in order: west to east on the south and north edges,
# north to south on the west edge. The south edge is the front end's order.
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set edge_pins [dict create \
  south [concat [bus tx_data 0 31] tx_valid tx_sync [bus sc_data 0 63] sc_valid sc_last sc_ready \
    [bus sc_carrier 0 1] [bus tx_data 32 63]] \
  west [concat hsel [bus haddr 0 11] [bus htrans 0 1] hwrite [bus hsize 0 2] [bus hwdata 0 31] hready \
    hreadyout [bus hrdata 0 31] hresp scan_en scan_mode [bus scan_in 0 7] [bus scan_out 0 7]] \
  north {core_w core_n smp_w smp_n hclk scan_clk rst_n hresetn}]
set edge_layers {south M5 west M4 north M5}

# Pin side, layer and order against the lists above. The north pins must lie
# between north_lx and north_ux, the west pins below west_top (database
# units). Returns the messages of the pins off their side, out of order and
# in no list.
proc pin_misses {block north_lx north_ux west_top} {
  global edge_pins edge_layers
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set off_side {}
  set out_of_order {}
  dict for {edge names} $edge_pins {
    set layer [dict get $edge_layers $edge]
    set last ""
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend off_side "pin $name is missing"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        south {set on_edge [expr {$y <= [$die yMin] + $dbu}] ; set position $x}
        west  {set on_edge [expr {$x <= [$die xMin] + $dbu && $y < $west_top}] ; set position [expr {-$y}]}
        north {set on_edge [expr {$y >= [$die yMax] - $dbu && $x > $north_lx && $x < $north_ux}] ; set position $x}
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        lappend off_side "pin $name is not on $layer at its place on the $edge edge"
      }
      if {$last ne "" && $position <= $last} {
        lappend out_of_order "pin $name is out of order on the $edge edge"
      }
      set last $position
    }
  }
  set listed [concat {*}[dict values $edge_pins]]
  set unlisted {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $listed} {
      lappend unlisted "pin [$bterm getName] is in no edge's list"
    }
  }
  return [list $off_side $out_of_order $unlisted]
}
