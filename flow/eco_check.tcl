# Check of the rerouted nets' wires (sourced by flow/eco.tcl)
#
# A pass routes its nets beside held nets whose wires are special for the
# route, and the router's own count does not see every spacing between the
# two: release 2.0's sixth pass left five corner spacings on M2 and M3 beside
# its skew and mend buffers with a count of 0 in each pass. The router's
# check then runs in a new session on the saved database, in the box of
# each rerouted net's wires, and a marker that names a rerouted net gives
# the nets to route again.
#
# The check runs on global-route cells of check_cell um. On the flow's own
# cells (0.57 um) it also marks end-of-line keep-outs and spacings at cell
# edges that a coarser grid does not show. On release 2.0's sixth pass's
# ECO database: 14 markers at 0.57 um in a box of 30 by 15 um beside the
# skew buffers, where the whole die has 5; 69 at 3 um and 5 at 12 um in the
# strip from x = 185 to 236 um; in the box of the two nets that the passes
# rerouted there, the five corner spacings alone at 4, 6 and 12 um (32, 60
# and 352 s). The flow's grid comes back after the check, since the router
# and the incremental global route read it.
set check_cell 4.0
set check_margin 1.0

# Box of a net's wires in database units, or nothing if it has none
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $edges
      } else {
        lassign $box x_min y_min x_max y_max
        set box [list [expr {min($x_min, [lindex $edges 0])}] [expr {min($y_min, [lindex $edges 1])}] \
          [expr {max($x_max, [lindex $edges 2])}] [expr {max($y_max, [lindex $edges 3])}]]
      }
    }
  }
  return $box
}

# Shapes of a net's wires as one string, to tell whether a route changed
# them
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend shapes [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Boxes of the nets' wires, widened by check_margin and merged where they
# overlap, inside the die
proc check_boxes {nets} {
  global check_margin
  set block [ord::get_db_block]
  set margin [expr {int($check_margin * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set boxes {}
  foreach net $nets {
    set box [wire_box $net]
    if {$box eq {}} continue
    lassign $box x_min y_min x_max y_max
    lappend boxes [list [expr {max([$die xMin], $x_min - $margin)}] [expr {max([$die yMin], $y_min - $margin)}] \
      [expr {min([$die xMax], $x_max + $margin)}] [expr {min([$die yMax], $y_max + $margin)}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      set index 0
      set joined 0
      foreach other $result {
        lassign $other o_x_min o_y_min o_x_max o_y_max
        if {$x_min <= $o_x_max && $x_max >= $o_x_min && $y_min <= $o_y_max && $y_max >= $o_y_min} {
          lset result $index [list [expr {min($x_min, $o_x_min)}] [expr {min($y_min, $o_y_min)}] \
            [expr {max($x_max, $o_x_max)}] [expr {max($y_max, $o_y_max)}]]
          set joined 1
          set merged 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# The router's check in each box. Returns the number of markers that name a
# rerouted net and the signal nets of those markers; a marker that names no
# rerouted net lies on wires that this pass did not route.
proc check_routes {rerouted report} {
  global check_cell
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set step [expr {int($check_cell * [$block getDbUnitsPerMicron])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {max(1, [$die dx] / $step)}] $step
  $grid addGridPatternY [$die yMin] [expr {max(1, [$die dy] / $step)}] $step
  set names {}
  foreach net $rerouted {
    dict set names [$net getName] 1
  }
  set count 0
  set nets {}
  set serial 0
  foreach box [check_boxes $rerouted] {
    set file $report.$serial
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} {
      error "ECO $::mode: the route check wrote no report for the box $box"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set sources {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          set net [$block findNet $name]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set sources [$net getName] $net
        }
      }
      set ours 0
      foreach name [dict keys $sources] {
        if {[dict exists $names $name]} {
          set ours 1
        }
      }
      if {!$ours} continue
      incr count
      puts "ECO $::mode: route check: [string trim [lindex [split $marker \n] 0]] between [dict keys $sources]"
      set nets [dict merge $nets $sources]
    }
    incr serial
  }
  # The flow's grid again, as the database had it
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    error "ECO $::mode: the global-route grid did not come back after the route check"
  }
  puts "ECO $::mode: route check of [llength $rerouted] rerouted nets in $serial boxes: $count markers"
  return [list $count $nets]
}
