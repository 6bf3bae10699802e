# Pin order of a database (PIN_ORDER_ODB), written to PIN_ORDER_FILE

source [file join [file dirname [info script]] pin_order.tcl]

read_db $::env(PIN_ORDER_ODB)
set rows [pin_order_from_block [ord::get_db_block]]
pin_order_write $rows $::env(PIN_ORDER_FILE)
puts "[llength $rows] pins of $::env(PIN_ORDER_ODB) written to $::env(PIN_ORDER_FILE)"
