# Pin placement: the recorded pin order of flow/pin_order.tsv at positions
# that follow the outline. South buses in the front end's order, AHB-Lite and
# scan on the west edge, clocks and resets at the centre of the north edge.
#
# The order, edges and layers are release 1.x's. Each group of pins is spread
# evenly over its stretch of the edge: antenna 0's samples under antenna 0's
# output macros, the subcarrier bus from u_tbuf0 to u_tbuf3, antenna 1's
# samples under antenna 1's output macros, the west pins beside the logic
# band and the north pins 2 um apart over the centre gap.

# ORFS sources this file inside a procedure, and the procedures of
# pin_order.tcl read its settings as globals.
global pin_order_header pin_order_edges
source duc2/flow/setup.tcl
source scripts/pin_order.tcl

set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Rows by group, in the file's order
set groups {antenna0 {} subcarrier {} antenna1 {} west {} north {}}
foreach row [pin_order_read flow/pin_order.tsv] {
  lassign $row name edge layer
  switch $edge {
    south {
      if {[string match sc_* $name]} {
        set group subcarrier
      } elseif {[llength [dict get $groups subcarrier]] == 0} {
        set group antenna0
      } else {
        set group antenna1
      }
    }
    west - north {
      set group $edge
    }
    default {
      error "flow/pin_order.tsv: $name is on the $edge edge, which has no stretch here"
    }
  }
  dict lappend groups $group [list $name $layer]
}

# Stretch of each group along its edge: first and last end, in um
set stretches [dict create \
  antenna0 [list [expr {$core_lx + 2.0}] [expr {[dict get $macro_x u_obuf0_2] + $macro_width}]] \
  subcarrier [list [dict get $macro_x u_tbuf0] [expr {[dict get $macro_x u_tbuf3] + $macro_width}]] \
  antenna1 [list [dict get $macro_x u_obuf1_0] [expr {$core_ux - 2.0}]] \
  west [list [expr {$band_top - 2.0}] [expr {$core_ly + 2.0}]]]
set north_count [llength [dict get $groups north]]
dict set stretches north [list [expr {$gap_centre - $north_count}] [expr {$gap_centre + $north_count}]]

dict for {group rows} $groups {
  lassign [dict get $stretches $group] first last
  set count [llength $rows]
  set index 0
  foreach row $rows {
    lassign $row name layer
    set position [expr {$first + ($index + 0.5) * ($last - $first) / $count}]
    switch $group {
      west    { set location [list $die_lx $position] ; set size {0.48 0.024} }
      north   { set location [list $position $die_uy] ; set size {0.024 0.48} }
      default { set location [list $position $die_ly] ; set size {0.024 0.48} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Every signal pin has its row
set placed [concat {*}[lmap {group rows} $groups {lmap row $rows {lindex $row 0}}]]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "flow/pin_order.tsv has no row for [$bterm getName]"
  }
}

# The positions as placed, which the layout check holds the final database to
set pin_order_header "# Pin order of duc release 2.0 as duc2/flow/pins.tcl placed it, in the order\n# of flow/pin_order.tsv\nname\tedge\tlayer\tposition"
pin_order_write [pin_order_from_block $block] $::env(RESULTS_DIR)/pin_order.tsv
