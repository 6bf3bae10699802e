# Clock tree structure above the leaf clusters: trunk, bisection tree, taps,
# gate level and macro buffers

# Input pins on a net, by kind: flops, clock gates, macros
proc clock_net_loads {net} {
  set loads [dict create flop {} gate {} macro {}]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend loads macro $term
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend loads gate $term
    } else {
      dict lappend loads flop $term
    }
  }
  return $loads
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every register below a root, with its position and the gate that clocks
# it ("" for an ungated register)
proc clock_root_registers {net} {
  set registers {}
  set loads [clock_net_loads $net]
  foreach term [dict get $loads flop] {
    lassign [inst_centre [$term getInst]] x y
    lappend registers [list $x $y $term ""]
  }
  foreach term [dict get $loads gate] {
    set gate [$term getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set inner [clock_net_loads $gated]
    if {[llength [dict get $inner gate]] > 0 || [llength [dict get $inner macro]] > 0} {
      utl::error FLW 740 "[$gate getName] drives a clock gate or a macro"
    }
    foreach flop [dict get $inner flop] {
      lassign [inst_centre [$flop getInst]] x y
      lappend registers [list $x $y $flop $gate]
    }
  }
  return $registers
}

# Groups of equal count by recursive halving across the longer side
proc clock_bisect {registers depth} {
  if {$depth == 0 || [llength $registers] < 2} {
    return [list $registers]
  }
  set xs [lsort -integer [lmap register $registers {lindex $register 0}]]
  set ys [lsort -integer [lmap register $registers {lindex $register 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [clock_bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc clock_centroid {registers} {
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    incr sum_x [lindex $register 0]
    incr sum_y [lindex $register 1]
  }
  set count [llength $registers]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A placed cell of the tree: input on one net, output on a new net
proc clock_cell_add {name master_name input location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 741 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  if {[string match ICG* $master_name]} {
    [$inst findITerm CLK] connect $input
    [$inst findITerm GCLK] connect $output
  } else {
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
  }
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The tree of one root, from the end of its trunk down to the taps. Each
# node splits its registers into 2^halvings groups of equal count and its
# buffer sits at the centroid of the registers below it. Returns the taps as
# {net registers} pairs.
proc clock_tree_node {name input registers depth cell {halvings 2}} {
  set buffer [clock_cell_add $name $cell $input [clock_centroid $registers]]
  set output [clock_output_net $buffer]
  if {$depth == 0} {
    return [list [list $output $registers]]
  }
  set taps {}
  set index 0
  foreach part [clock_bisect $registers $halvings] {
    lappend taps {*}[clock_tree_node ${name}_$index $output $part [expr {$depth - 1}] $cell $halvings]
    incr index
  }
  return $taps
}

# Trunk: the first buffer beside the root's driver, the others evenly spaced
# on the straight run to the tree's first node
proc clock_trunk {name driver target count cell} {
  lassign [inst_centre [$driver getInst]] x0 y0
  lassign $target x1 y1
  set net [$driver getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index - 1) / $count}]
    set location [list [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]]
    set buffer [clock_cell_add ${name}_$index $cell $net $location]
    set net [clock_output_net $buffer]
  }
  return $net
}

# Moves the clock pins of registers onto a net
proc clock_pins_move {registers net} {
  foreach register $registers {
    set term [lindex $register 2]
    $term disconnect
    $term connect $net
  }
}

# Half the perimeter of the box around some registers
proc clock_span {registers} {
  set xs [lsort -integer [lmap register $registers {lindex $register 0}]]
  set ys [lsort -integer [lmap register $registers {lindex $register 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Leaf buffers: a net's registers in clusters of at most `size` within a
# box of half-perimeter `span` (dbu), each on a buffer at its centroid
proc clock_leaves {prefix net members size span cell} {
  set done {}
  set pending [list $members]
  while {[llength $pending] > 0} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > $size || ([llength $cluster] > 1 && [clock_span $cluster] > $span)} {
      lappend pending {*}[clock_bisect $cluster 1]
    } else {
      lappend done $cluster
    }
  }
  set index 0
  foreach cluster $done {
    set buffer [clock_cell_add ${prefix}_$index $cell $net [clock_centroid $cluster]]
    clock_pins_move $cluster [clock_output_net $buffer]
    incr index
  }
  return $index
}

# The tap whose registers' centroid lies nearest to a point
proc clock_nearest_tap {taps location} {
  lassign $location x y
  set best ""
  set best_distance -1
  foreach tap $taps {
    lassign [clock_centroid [lindex $tap 1]] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [lindex $tap 0]
      set best_distance $distance
    }
  }
  return $best
}

# Buffers whose names match a pattern and that drive nothing, bottom up
proc buffers_unloaded_remove {pattern} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Gate level and leaves below each tap. Each gate's share of a tap's
# registers hangs on one cell of the gate level: the gate itself, or a copy of it with the same enables, and for
# ungated registers a buffer. A share smaller than `least` joins the nearest
# share of the same gate within `reach` (dbu), so small gates are not copied
# into every group,
# and one larger than `most` is halved until it fits. Each share then hangs
# on the tap nearest to it.
# Every register then sits below a tap behind exactly one gate-level cell
# and one leaf buffer, whether it is gated or not.
proc clock_gate_level {prefix taps gate_cell buffer_cell leaf_cell leaf_size leaf_span least reach most} {
  # Shares: gate -> list of {tap_net members}
  set shares {}
  foreach tap $taps {
    lassign $tap tap_net registers
    foreach group [list $registers] {
      set by_gate {}
      foreach register $group {
        dict lappend by_gate [lindex $register 3] $register
      }
      dict for {gate members} $by_gate {
        dict lappend shares $gate [list $tap_net $members]
      }
    }
  }

  # Small shares join their nearest neighbour, smallest first
  dict for {gate list} $shares {
    while {[llength $list] > 1} {
      set sorted [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $list]
      set small [lindex $sorted 0]
      if {[llength [lindex $small 1]] >= $least} break
      lassign [clock_centroid [lindex $small 1]] x y
      set best 1
      set best_distance -1
      for {set index 1} {$index < [llength $sorted]} {incr index} {
        lassign [clock_centroid [lindex $sorted $index 1]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      # A share far from every other keeps a gate of its own
      if {$best_distance > $reach} break
      set target [lindex $sorted $best]
      lset sorted $best 1 [concat [lindex $target 1] [lindex $small 1]]
      set list [lrange $sorted 1 end]
    }
    # Large shares split, so no gate-level cell drives more than a few leaves
    set split {}
    foreach share $list {
      lassign $share tap_net members
      set pieces [list $members]
      while {[tcl::mathfunc::max {*}[lmap piece $pieces {llength $piece}]] > $most} {
        set pieces [concat {*}[lmap piece $pieces {clock_bisect $piece 1}]]
      }
      foreach piece $pieces {
        lappend split [list [clock_nearest_tap $taps [clock_centroid $piece]] $piece]
      }
    }
    dict set shares $gate $split
  }

  set unit 0
  set leaf_count 0
  dict for {gate list} $shares {
    set first 1
    foreach share $list {
      lassign $share tap_net members
      set location [clock_centroid $members]
      if {$gate eq ""} {
        set cell [clock_cell_add ${prefix}_ungated_$unit $buffer_cell $tap_net $location]
        set net [clock_output_net $cell]
      } elseif {$first} {
        # The original gate serves the first share
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap_net
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
        lassign $location x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set copy [clock_cell_add [$gate getName]_copy$unit $gate_cell $tap_net $location]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_output_net $copy]
      }
      set first 0
      incr leaf_count [clock_leaves ${prefix}_leaf_$unit $net $members $leaf_size $leaf_span $leaf_cell]
      incr unit
    }
  }
  return [list $unit $leaf_count]
}

# Each macro clock pin on a buffer of its own beside the pin, fed by the
# nearest tap
proc clock_macro_buffers {prefix taps terms cell} {
  set leaf_nets {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach tap $taps {
      set net [lindex $tap 0]
      lassign [inst_centre [[net_driver $net] getInst]] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set macro [$term getInst]
    set buffer [clock_cell_add ${prefix}_[string map {. _} [$macro getName]] $cell $best [list $x [expr {$y - 1000}]]]
    $term disconnect
    $term connect [clock_output_net $buffer]
    utl::info FLW 742 "[$macro getName]/clk on its own buffer, tap [expr {$best_distance / 1000.0}] um away"
  }
}

# Balancing by size. Each tap buffer, gate-level cell or leaf buffer takes
# the next size up or down when the mean arrival at its leaf buffers'
# outputs lies more than `tolerance` (ps) from the median over all leaves.
set ::clock_sizes {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set ::clock_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

proc clock_resize {inst step} {
  set master [[$inst getMaster] getName]
  foreach sizes [list $::clock_sizes $::clock_gate_sizes] {
    set index [lsearch -exact $sizes $master]
    if {$index < 0} continue
    set next [expr {max(0, min([llength $sizes] - 1, $index + $step))}]
    if {$next != $index} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
      return 1
    }
  }
  return 0
}

proc clock_input {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm A]
  }
  return $term
}

# level: how many cells above the leaf buffers the sized cells sit (0 the
# leaves, 1 the gate level, 2 the taps, 3 the nodes above the taps)
proc clock_balance {prefixes level tolerance} {
  set block [ord::get_db_block]
  set arrivals {}
  set all {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^([join $prefixes |])_leaf_" $name]} continue
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    set owner $inst
    for {set step 0} {$step < $level} {incr step} {
      set owner [[net_driver [[clock_input $owner] getNet]] getInst]
    }
    dict lappend arrivals $owner $arrival
    lappend all $arrival
  }
  set median [lindex [lsort -real $all] [expr {[llength $all] / 2}]]
  set changed 0
  dict for {inst values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $median + $tolerance} {
      incr changed [clock_resize $inst 1]
    } elseif {$mean < $median - $tolerance} {
      incr changed [clock_resize $inst -1]
    }
  }
  utl::info FLW 745 [format "clock balance, level %s: median leaf arrival %.1f ps, spread %.1f ps, %d cells resized" \
    $level $median [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $changed]
  return $changed
}
