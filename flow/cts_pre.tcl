# Clock structure of the core and sample roots, built before the tree
# builder runs: the switches under the clock pins, a trunk down the corridor
# to each root's tree of four-way nodes, the gate level, the leaf buffers and
# the macro buffers. The tree builder then builds only the AHB tree.

source flow/clock.tcl
source flow/clock_tree.tcl
# a derivative's row geometry replaces release 1.x's
source [expr {[info exists ::env(FLOW_SETUP_TCL)] ? $::env(FLOW_SETUP_TCL) : "flow/setup.tcl"}]

set tree_cell BUFx24_ASAP7_75t_SL
set ungated_cell BUFx8_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set leaf_cell BUFx4_ASAP7_75t_SL
set macro_cell BUFx8_ASAP7_75t_SL
set tree_depth 2
set tree_halvings 3
set trunk_buffers 1
set leaf_size 16
set leaf_span [expr {30 * $dbu}]
set least_share 8
set share_reach [expr {60 * $dbu}]
set most_share 96

# The gates were held through placement repair. The structure below moves,
# copies and sizes them, and later repair must be able to buffer their
# enables (held, a gate blocks that).
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# Switches and every cell of the core and sample roots in SLVT, so the W
# and N paths through a switch match
clock_switches_place [expr {$core_uy - 6.0}]

# One buffer at each clock pin drives the short wire down to the switches,
# so no port meets a gate or a flop of its own (sign-off's port buffers and
# clock tree checks). It is on the path of every sink of the pin, W and N
# alike, and the root delay of the clock stage counts it.
set pin_cell BUFx12_ASAP7_75t_SL
clock_ports_unbuffer {core_w core_n smp_w smp_n hclk scan_clk} $pin_cell
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|smp|ahb)_switch\.u_(gate_a|gate_b|out)$} [$inst getName]]} {
    set name [[$inst getMaster] getName]
    regsub {_R$|_L$} $name _SL slvt
    if {$slvt ne $name} {
      $inst swapMaster [[ord::get_db] findMaster $slvt]
    }
  }
}

# Both roots: trunk, tree, gate level and leaves. The sample root gets the
# same depth, so core-to-sample transfers see the same cells in both trees.
foreach {root switch} {core u_core_switch smp u_smp_switch} {
  set driver [[$block findInst $switch.u_out] findITerm Y]
  set root_net [$driver getNet]
  set loads [clock_net_loads $root_net]
  set macros [dict get $loads macro]
  set registers [clock_root_registers $root_net]

  set trunk_end [clock_trunk clock_${root}_trunk $driver [clock_centroid $registers] $trunk_buffers $tree_cell]
  set taps [clock_tree_node clock_${root}_tree $trunk_end $registers $tree_depth $tree_cell $tree_halvings]
  lassign [clock_gate_level clock_$root $taps $gate_cell $ungated_cell $leaf_cell $leaf_size $leaf_span $least_share $share_reach $most_share] units leaves
  utl::info FLW 744 "$root: [llength $registers] registers on $leaves leaf buffers, $units gate-level cells, [llength $taps] taps"
  if {[llength $macros] > 0} {
    clock_macro_buffers clock_${root}_macro $taps $macros $macro_cell
  }
  foreach tap $taps {
    utl::info FLW 743 [format "%s tap %s: %d registers" $root [[lindex $tap 0] getName] [llength [lindex $tap 1]]]
  }
  utl::info FLW 746 "$root: [buffers_unloaded_remove clock_${root}_tree*] tree buffers without loads removed"
}
detailed_placement

# Nothing of the structure above moves from here on
foreach inst [$block getInsts] {
  if {[regexp {^clock_(core|smp)_|_pin_buffer$} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The AHB tree: a trunk of two buffers from the switch, the first beside
# it, carries the clock to the registers' centroid, since the switch's
# output cell cannot drive the wire across the die (340 ps of slew at the
# tree builder's first buffer in the second pass). The tree builder builds
# the rest from the trunk's end.
set ahb_driver [[$block findInst u_ahb_switch.u_out] findITerm Y]
set ahb_loads {}
foreach term [[$ahb_driver getNet] getITerms] {
  if {[$term isInputSignal]} {
    lappend ahb_loads $term
  }
}
set ahb_sinks [lmap term $ahb_loads {concat [inst_centre [$term getInst]] [list $term]}]
set ahb_net [clock_trunk clock_ahb_trunk $ahb_driver [clock_centroid $ahb_sinks] 2 $tree_cell]
foreach term $ahb_loads {
  $term disconnect
  $term connect $ahb_net
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_ahb_trunk* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The tree builder builds only the AHB tree, from its trunk
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -clk_nets [$ahb_net getName] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40]
