# Scan chains, stitched by placement after global placement
#
# Eight chains from scan_in[i] to scan_out[i]. Each chain keeps to one clock
# root (core, sample or AHB), so no chain needs a lockup latch. A root gets
# chains in proportion to its scan flops, at least one. Within a root the
# flops are cut into vertical stripes of equal count, one per chain, and
# each stripe is walked in a serpentine of horizontal bands, which keeps the
# links short. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {int(10.0 * $dbu)}]

# The root of a clock pin: up through buffers, inverters and clock gates to
# the output gate of a switch, once for each net
proc clock_root {iterm} {
  global root_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $root_of_net $net]} {
    return [dict get $root_of_net $net]
  }
  set root ""
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(u_\w+_switch)\.u_out$} [$inst getName] -> switch]} {
      set root $switch
    } elseif {[string match ICG* $master]} {
      set root [clock_root [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root [$inst findITerm A]]
    }
  }
  dict set root_of_net $net $root
  return $root
}
set ::root_of_net {}

# Scan flops by root
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 721 "[$inst getName] has no clock root"
  }
  dict lappend flops $root $inst
}

# Chains per root, by largest remainder
set total 0
dict for {root insts} $flops {
  incr total [llength $insts]
}
set roots [lsort [dict keys $flops]]
if {[llength $roots] > $chain_count} {
  utl::error FLW 722 "[llength $roots] clock roots for $chain_count chains"
}
set shares {}
set given 0
foreach root $roots {
  set exact [expr {double($chain_count - [llength $roots]) * [llength [dict get $flops $root]] / $total}]
  dict set shares $root [expr {1 + int($exact)}]
  lappend remainders [list $root [expr {$exact - int($exact)}]]
  incr given [dict get $shares $root]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $pair 0]
  incr given
}

# Each chain's flops in stitching order
set chains {}
foreach root $roots {
  set by_x {}
  foreach inst [dict get $flops $root] {
    lassign [$inst getLocation] x y
    lappend by_x [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set stripes [dict get $shares $root]
  set size [expr {int(ceil(double([llength $by_x]) / $stripes))}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set ordered {}
    foreach member $members {
      set band [expr {[lindex $member 2] / $band_height}]
      set key [expr {$band % 2 ? -[lindex $member 1] : [lindex $member 1]}]
      lappend ordered [list [lindex $member 0] $band $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    lappend chains [lmap member $ordered {lindex $member 0}]
  }
}

# A scan_out port may still be driven by its tie cell, through the port
# buffer: the last flop takes over the input of the buffer, or the port.
proc output_sink {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

proc drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Every scan port gets a buffer of its own beside its pin, as the other
# ports got theirs before the chains existed
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set outer [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm Y] connect $inner
    [$buffer findITerm A] connect $outer
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach chain $chains {
  set scan_in [[port_buffer [$block findBTerm "scan_in\[$index\]"]] findITerm Y]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set sink [output_sink $scan_out]
  if {$sink eq $scan_out} {
    set sink [[port_buffer $scan_out] findITerm A]
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  drop_tie $old_net
  utl::info FLW 723 "chain $index: [llength $chain] flops"
  incr index
}
dict for {root insts} $flops {
  utl::info FLW 724 "$root: [llength $insts] scan flops in [dict get $shares $root] chains"
}
