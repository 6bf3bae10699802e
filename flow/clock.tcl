# Clock tree procedures shared by the steps around clock tree synthesis

# The macros' clock pins leave their nets before the tree is built, because
# the tree builder would give them a macro tree of their own that arrives
# well before the flops. They are hung on the register tree afterwards.
proc sram_clocks_detach {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict set detached [$inst getName] [$net getName]
    $pin disconnect
  }
  return $detached
}

# Leaf nets of the tree below a root net: nets reached through buffers alone,
# that drive no further buffer. Clock gates end the search, so a leaf always
# carries the root's ungated clock.
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend children [$out getNet]
          }
        }
      }
    }
    if {[llength $children] == 0} {
      lappend leaves $net
    } else {
      lappend pending {*}$children
    }
  }
  return $leaves
}

proc term_location {term} {
  if {[$term getBTerm] ne "NULL"} {
    return {0 0}
  }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Each macro clock pin joins the leaf net whose buffer is nearest to it.
proc sram_clocks_attach {detached} {
  set block [ord::get_db_block]
  dict for {name root} $detached {
    set pin [[$block findInst $name] findITerm clk]
    set target [$pin getAvgXY]
    set target_x [lindex $target 1]
    set target_y [lindex $target 2]
    set best ""
    set best_distance 0
    foreach net [clock_leaf_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [term_location $driver] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
    utl::info FLW 731 "$name/clk on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
  }
}

# Mean clock arrival (ps) of each clock's registers at one corner, by the
# same measure as the port budgets (the SDC has sourced the arrival
# procedures). In the flow's constraints scan_clk reaches every register as
# well, so a pin's arrival property alone would mix the two clocks.
proc clock_sink_means {corner} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
    if {$count > 0} {
      dict set means $clock [list [expr {1e12 * $sum / $count}] $count]
    }
  }
  return $means
}

# A chain of buffers between a switch output and the tree below it, placed
# beside the switch, delays every sink of that root alike.
proc root_delay_insert {switch cell count} {
  set block [ord::get_db_block]
  set driver [[$block findInst $switch.u_out] findITerm Y]
  lassign [term_location $driver] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set index 0} {$index < $count} {incr index} {
    set net [$driver getNet]
    set name "${switch}_delay[clock_delay_serial]"
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name $name -net_name ${name}_net
  }
}

proc clock_delay_serial {} {
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  return [incr clock_delay_count]
}

# The three switches sit together at the top of the logic band, under the
# clock pins, so the gates and the output cell of each are neighbours.
proc clock_switches_place {band_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_x {}
  foreach port {core_w core_n smp_w smp_n hclk scan_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set y [expr {int(($band_top - 3.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_(core|smp|ahb)_switch\.} [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement

  # The tree builder moves a gate that drives a clock root towards the
  # root's sinks, which would stretch the wire between a switch's gates and
  # its output cell. Locked cells stay put.
  foreach inst [$block getInsts] {
    if {[regexp {^u_(core|smp|ahb)_switch\.} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 734 "$moved switch cells placed at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) and legalized"
}

# The tree builder also buffers the nets from the clock ports to the
# switches, and delays the switches' own flops to the depth of the whole
# tree behind them. Those flops only synchronize the select, so every buffer
# between a clock port and its first gate or flop is taken out again, and
# one strong buffer at the pin drives the wire down to the switches.
proc clock_ports_unbuffer {ports cell} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffers {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        } else {
          lappend sinks $term
        }
      }
    }
    set inner {}
    foreach inst $buffers {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend inner [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach inner_net $inner {
      odb::dbNet_destroy $inner_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_pin_buffer]
    set pin_net [odb::dbNet_create $block ${port}_pin]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    foreach term $sinks {
      $term disconnect
      $term connect $pin_net
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - int(4.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 735 "$port: [llength $buffers] buffers removed, [llength $sinks] sinks on one $cell"
  }
}
