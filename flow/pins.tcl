# Pin placement from the recorded pin order: south buses in the front end's
# order, AHB-Lite and scan on the west edge, clocks and resets at the centre
# of the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set pin_order [open flow/pin_order.tsv]
set placed {}
foreach line [split [read $pin_order] \n] {
  if {$line eq "" || [string match #* $line] || [string match name\t* $line]} {
    continue
  }
  lassign [split $line \t] name edge layer position
  switch $edge {
    south { set location [list $position $die_ly] ; set size {0.024 0.48} }
    north { set location [list $position $die_uy] ; set size {0.024 0.48} }
    west  { set location [list $die_lx $position] ; set size {0.48 0.024} }
    east  { set location [list $die_ux $position] ; set size {0.48 0.024} }
    default { error "flow/pin_order.tsv: $name has no edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend placed $name
}
close $pin_order

# Every signal pin has its row
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "flow/pin_order.tsv has no row for [$bterm getName]"
  }
}
