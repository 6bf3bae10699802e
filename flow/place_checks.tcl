# Checks that stop the flow after placement: a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected
# supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

# The flow's constraints first, for the unconstrained endpoints, then every
# mode's only for the names that match nothing
sta::redirect_string_begin
read_sdc constraints/flow.sdc
check_setup -unconstrained_endpoints -verbose
set flow_text [sta::redirect_string_end]
puts $flow_text
if {[regexp {unconstrained endpoint} $flow_text]} {
  puts "FAIL: unconstrained endpoints under constraints/flow.sdc"
  incr failures
}
foreach sdc {constraints/flow.sdc constraints/func_w.sdc constraints/func_n.sdc constraints/shift.sdc} {
  if {$sdc ne "constraints/flow.sdc"} {
    sta::redirect_string_begin
    read_sdc $sdc
    set text [sta::redirect_string_end]
  } else {
    set text $flow_text
  }
  foreach line [split $text \n] {
    if {[regexp {not found|no valid objects} $line]} {
      puts "FAIL: $sdc: $line"
      incr failures
    }
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and
# clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL: macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# Supplies: every supply pin on a net of its kind, and each net one grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$open_pins} {
  puts "FAIL: $open_pins supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net: $message"
    incr failures
  }
}

if {$failures} {
  utl::error FLW 731 "$failures placement checks failed"
}
puts "placement checks passed"
