# The pins of a database against the recorded pin order

source [file join [file dirname [info script]] pin_order.tcl]

set recorded [pin_order_read $::env(PIN_ORDER_FILE)]
read_db $::env(PIN_ORDER_ODB)
set placed [pin_order_from_block [ord::get_db_block]]

set differences 0
proc differ {text} {
  global differences
  incr differences
  puts "differs: $text"
}

# The file itself runs along each edge in order
if {$recorded ne [pin_order_sort $recorded]} {
  differ "$::env(PIN_ORDER_FILE) is not in order along each edge"
}

set placed_rows [dict create]
foreach row $placed {
  dict set placed_rows [lindex $row 0] $row
}
set recorded_rows [dict create]
foreach row $recorded {
  lassign $row name edge layer position
  if {[dict exists $recorded_rows $name]} {
    differ "$name is recorded twice"
  }
  dict set recorded_rows $name $row
  if {![dict exists $placed_rows $name]} {
    differ "$name is recorded but not in the database"
    continue
  }
  lassign [dict get $placed_rows $name] - placed_edge placed_layer placed_position
  if {$placed_edge ne $edge || $placed_layer ne $layer || abs($placed_position - $position) > 1e-4} {
    differ "$name recorded on $edge $layer at $position, placed on $placed_edge $placed_layer at $placed_position"
  }
}
foreach name [dict keys $placed_rows] {
  if {![dict exists $recorded_rows $name]} {
    differ "$name is in the database but not recorded"
  }
}

if {$differences} {
  puts "pin order: FAIL, $differences differences between $::env(PIN_ORDER_ODB) and $::env(PIN_ORDER_FILE)"
  exit 1
}
puts "pin order: PASS, [llength $recorded] pins of $::env(PIN_ORDER_ODB) as recorded in $::env(PIN_ORDER_FILE)"
