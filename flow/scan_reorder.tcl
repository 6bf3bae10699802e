# Scan chains reordered on the built tree
#
# Each chain keeps its flops, but walks them one leaf cluster at a time, so
# that a hop from one flop to the next nearly always stays under one leaf
# buffer, where the two clock arrivals match. Clusters and the flops inside
# them are visited nearest first.

set block [ord::get_db_block]

# The next flop's SI below a net, through the buffers that repair may have
# put on the hop, or NULL at the chain's end
proc scan_input_on {net {depth 0}} {
  set buffers {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {$depth < 8} {
    foreach inst $buffers {
      set found [scan_input_on [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk over items {x y payload} from a start point
proc nearest_walk {items start} {
  lassign $start x y
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    lassign $item x y
  }
  return $order
}


set removed 0
set hops_across_before 0
set hops_across_after 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set buffer [$block findInst "scan_in_${index}_buffer"]
  if {$buffer eq "NULL"} {
    utl::error FLW 760 "scan_in\[$index\] has no port buffer"
  }
  set head [[$buffer findITerm Y] getNet]

  # The chain as stitched
  set flops {}
  set net $head
  while {[set term [scan_input_on $net]] ne "NULL"} {
    set inst [$term getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail $net
  # Back from the port through the buffers that serve the port alone. A
  # buffer that also drives logic belongs to the last flop's own fanout and
  # keeps its input, or the logic would see the new last flop.
  set sink ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {$sink eq ""} {
    utl::error FLW 761 "chain $index does not end at the buffer of scan_out\[$index\]"
  }

  # Leaf clusters by clock net, visited nearest first from the port
  set clusters {}
  set previous ""
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne $previous} {
      incr hops_across_before
    }
    set previous $clock
    dict lappend clusters $clock $inst
  }
  set items {}
  dict for {clock members} $clusters {
    set xs 0
    set ys 0
    foreach inst $members {
      lassign [inst_point $inst] x y
      incr xs $x
      incr ys $y
    }
    lappend items [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}] $clock]
  }
  set position [inst_point $buffer]
  set order {}
  foreach clock [nearest_walk $items $position] {
    set members {}
    foreach inst [dict get $clusters $clock] {
      lappend members [list {*}[inst_point $inst] $inst]
    }
    set walked [nearest_walk $members $position]
    lappend order {*}$walked
    set position [inst_point [lindex $walked end]]
  }

  # Restitch
  set net $head
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne $previous} {
      incr hops_across_after
    }
    set previous $clock
  }
  $sink connect $net
  # Buffers that served a hop of the old order now drive nothing
  incr removed [buffers_unloaded_remove *]
  utl::info FLW 762 "chain $index: [llength $order] flops in [dict size $clusters] leaf clusters"
}
utl::info FLW 763 "hops between leaf clusters: $hops_across_before before reordering, $hops_across_after after; $removed hop buffers removed"
