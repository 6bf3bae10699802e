# Layout views of the final database: abstract LEF, netlists and the pin order

source [file join [file dirname [info script]] pin_order.tcl]

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Netlist for timing and simulation, without fill, decap and taps, and one
# with them and the supplies for the top's LVS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/duc.v
write_verilog -include_pwr_gnd $out/duc_lvs.v

# Pin order as placed, for the comparison with the recorded one. Where the
# flow writes its own record of the positions (HANDOFF_PIN_ORDER), the view
# takes that record's header, so that the two are equal line for line.
if {[info exists ::env(HANDOFF_PIN_ORDER)]} {
  set stream [open $::env(HANDOFF_PIN_ORDER)]
  set header {}
  foreach line [split [read $stream] \n] {
    lappend header $line
    if {[string match name\t* $line]} {
      break
    }
  }
  close $stream
  if {![string match name\t* [lindex $header end]]} {
    error "$::env(HANDOFF_PIN_ORDER) has no column line"
  }
  set pin_order_header [join $header \n]
}
pin_order_write [pin_order_from_block $block] $out/duc_pin_order.tsv

# Abstract LEF. write_abstract_lef obstructs the implant layers as well,
# and its outline stops short of the east edge of the die, so the
# obstructions are written again: the whole die on every routing layer up to
# the block's top signal layer (M7), and nothing above, where the top's grid
# runs on M8 and M9.
set raw $out/duc_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw

set top_level [[$tech findLayer M7] getRoutingLevel]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
    append obstructions "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
  }
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "write_abstract_lef gave no obstructions"
}

set manifest views/manifest.txt
if {[info exists ::env(HANDOFF_MANIFEST)]} {
  set manifest $::env(HANDOFF_MANIFEST)
}
set header "# Abstract of duc, written by make handoff (scripts/handoff_layout.tcl) from\n"
append header "# the final database. The commit and database are in $manifest.\n"
set stream [open $out/duc.lef w]
puts -nonewline $stream $header$text
close $stream
puts "$out/duc.lef, duc.v, duc_lvs.v and duc_pin_order.tsv written"
