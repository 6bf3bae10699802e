# Macro row along the north core edge

source duc2/flow/setup.tcl

# The instances are found by their master and matched to the row by name.
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != [llength $macro_row] / 2} {
  utl::error FLW 701 "found [llength $macros] instances of [$macro_master getName], the row has [expr {[llength $macro_row] / 2}]"
}

foreach {prefix facing} $macro_row {
  set name [lsearch -inline -glob $macros "$prefix.*"]
  if {$name eq ""} {
    utl::error FLW 702 "no [$macro_master getName] under $prefix"
  }
  place_macro -macro_name $name -location [list [dict get $macro_x $prefix] [macro_y_of $prefix]] \
    -orientation [macro_orientation $prefix $facing] -exact
  [$block findInst $name] setPlacementStatus FIRM
}
