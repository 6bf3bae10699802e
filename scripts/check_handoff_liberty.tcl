# Read-back of one Liberty model against flat timing of the final netlist

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set views $::env(READBACK_VIEWS)
set folder $::env(READBACK_OUT)
set flat_figures $folder/${mode}_${corner}_flat.tsv
set model_figures $folder/${mode}_${corner}_model.tsv
set wrapper $folder/${mode}_${corner}_wrapper.v
set boundary_sdc $folder/${mode}_${corner}_boundary.sdc
set tolerance_ps $::env(READBACK_TOLERANCE_PS)
file mkdir $folder

if {![llength $::env(READBACK_LIBERTY)]} {
  error "no Liberty files for $corner"
}
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}

# Worst regular check from or to a port: slack and clock, "exception" when
# only a set_max_delay bounds its paths (a model turns those into arcs
# against the capturing clock, so they are not compared), or nothing when no
# check reaches it
proc worst_check {direction port side} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $side -sort_by_slack \
    -group_path_count 100 -endpoint_path_count 1]
  set exception 0
  foreach path $paths {
    if {[$path is_unconstrained]} {
      continue
    }
    if {[$path is_path_delay]} {
      set exception 1
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    if {$direction eq "-to"} {
      set clock [get_name [get_property $path startpoint_clock]]
    }
    return [list [format %.2f [get_property $path slack]] $clock]
  }
  if {$exception} {
    return {exception -}
  }
  return {}
}

# Rise latency {min max} of a clock at its sinks, from report_clock_latency
proc clock_latency {clock args} {
  sta::redirect_string_begin
  set failed [catch {report_clock_latency -clocks [get_clocks $clock] {*}$args -digits 3} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $error
  }
  set rise [string first "rise -> rise" $text]
  if {$rise < 0} {
    return {}
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} [string range $text $rise end] -> early late]} {
    error "report_clock_latency of $clock: no latency line in\n$text"
  }
  return [list $early $late]
}

proc write_figures {path figures} {
  set stream [open $path w]
  foreach row $figures {
    puts $stream [join $row \t]
  }
  close $stream
}

# Insertion of every clock that reaches a sink: kind, clock, clock, ps
proc insertion_figures {latency_args} {
  set figures {}
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set latency [clock_latency $clock {*}$latency_args]
    if {[llength $latency] && [lindex $latency 1] > 0} {
      lappend figures [list insertion_min $clock $clock [lindex $latency 0]]
      lappend figures [list insertion_max $clock $clock [lindex $latency 1]]
    }
  }
  return $figures
}

# Slack of every port with a budget: kind, port, clock, ps
proc port_figures {budgets} {
  set figures {}
  foreach {port direction} $budgets {
    if {$direction eq "input"} {
      set kinds {setup max -from hold min -from}
    } else {
      set kinds {output_max max -to output_min min -to}
    }
    foreach {kind path_side way} $kinds {
      set check [worst_check $way $port $path_side]
      if {[llength $check]} {
        lassign $check slack clock
        lappend figures [list $kind $port $clock $slack]
      } else {
        lappend figures [list $kind $port - none]
      }
    }
  }
  return $figures
}

# The flat side writes its figures, the port constraints and a wrapper
# netlist, and the model side compares its own figures with them.
if {$side eq "flat"} {
  read_verilog $views/duc.v
  link_design duc
  read_spef $views/duc.spef

  # Budgets from the clock edge at the pin on both sides, since the model
  # has no registers to refer to
  set handoff_edge_budgets 1
  source [file join [file dirname [info script]] handoff_constraints.tcl]
  read_spef $views/duc.spef
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # The port constraints, for the model side
  write_sdc -no_timestamp $folder/${mode}_${corner}_flat.sdc
  set stream [open $folder/${mode}_${corner}_flat.sdc]
  set boundary {}
  set budgets {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      lappend boundary $line
    } elseif {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
      lappend boundary $line
      if {![dict exists $budgets $port]} {
        dict set budgets $port $direction
      }
    }
  }
  close $stream
  set stream [open $boundary_sdc w]
  puts $stream [join $boundary \n]
  close $stream

  # Wrapper with the block's ports, buses declared whole
  set ranges [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {[dict exists $ranges $base]} {
        lassign [dict get $ranges $base] - low high
        dict set ranges $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set ranges $base [list $direction $bit $bit]
      }
    } else {
      dict set ranges $name [list $direction]
    }
  }
  set stream [open $wrapper w]
  puts $stream "module duc_view ([join [dict keys $ranges] {, }]);"
  dict for {name range} $ranges {
    if {[llength $range] == 3} {
      puts $stream "  [lindex $range 0] \[[lindex $range 2]:[lindex $range 1]\] $name;"
    } else {
      puts $stream "  [lindex $range 0] $name;"
    }
  }
  set connections {}
  foreach name [dict keys $ranges] {
    lappend connections ".$name\($name\)"
  }
  puts $stream "  duc u_duc ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  # Port figures with the mode's derates, insertion without them, since the
  # model carries the tree's delay as it is and a top balances to that
  set figures [port_figures $budgets]
  unset_timing_derate
  write_figures $flat_figures [concat [insertion_figures {}] $figures]
  puts "flat figures of $mode at $corner written to $flat_figures"
  exit 0
}

# Model side, with the late model for the latest arrivals and the early
# one for the earliest. The port constraints bring the mode's OCV derate,
# which applies to the model's arcs as a top applies it to every cell.
read_liberty -max $views/duc_${mode}_${corner}.lib
read_liberty -min $views/duc_${mode}_${corner}_early.lib
read_verilog $wrapper
link_design duc_view
source $boundary_sdc

set stream [open $flat_figures]
set flat {}
set budgets {}
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] kind object clock value
  dict set flat $kind,$object [list $clock $value]
  if {$kind eq "setup"} {
    dict set budgets $object input
  } elseif {$kind eq "output_max"} {
    dict set budgets $object output
  }
}
close $stream

# Insertion as OpenSTA reports it through the model. OpenSTA reports the
# internal latency only of a clock with checks at its pin, so a clock that
# reaches only the switches' own flops in this mode is read from the model's
# min_clock_tree_path and max_clock_tree_path instead.
set figures [insertion_figures {-include_internal_latency}]
set stream [open $views/duc_${mode}_${corner}.lib]
set model_text [read $stream]
close $stream
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  if {[lsearch -index 1 -exact $figures $clock] >= 0} {
    continue
  }
  set begin [string first "pin(\"$clock\")" $model_text]
  set finish [string first "pin(" $model_text [expr {$begin + 1}]]
  set pin_text [string range $model_text $begin [expr {$finish - 1}]]
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {$begin >= 0 && [regexp $pattern $pin_text -> value]} {
      lappend found $value
    }
  }
  if {[llength $found] == 2} {
    puts "NOTE insertion of $clock read from the model's clock tree paths"
    lappend figures [list insertion_min $clock $clock [lindex $found 0]] [list insertion_max $clock $clock [lindex $found 1]]
  }
}
set figures [concat $figures [port_figures $budgets]]
write_figures $model_figures $figures

# Differences, worst first within each kind
set failures 0
set compared 0
set skipped 0
set excepted [dict create]
set counts [dict create]
set within [dict create]
set worst [dict create]
foreach row $figures {
  lassign $row kind object clock value
  if {![dict exists $flat $kind,$object]} {
    puts "MISS $kind $object: in the model, not flat"
    incr failures
    continue
  }
  lassign [dict get $flat $kind,$object] flat_clock flat_value
  dict unset flat $kind,$object
  if {$flat_value eq "none" && $value eq "none"} {
    continue
  }
  if {$flat_value eq "exception" || ($flat_value eq "none" && [dict exists $excepted $object])} {
    puts "SKIP $kind $object: flat only a timing exception bounds it, model $value ($clock)"
    dict set excepted $object 1
    incr skipped
    continue
  }
  if {$flat_value eq "none" || $value eq "none" || $flat_clock ne $clock} {
    puts "MISS $kind $object: flat $flat_value ($flat_clock), model $value ($clock)"
    incr failures
    continue
  }
  incr compared
  dict incr counts $kind
  set difference [expr {$value - $flat_value}]
  if {abs($difference) <= $tolerance_ps} {
    dict incr within $kind
  }
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
    dict set worst $kind [list $object $difference $flat_value $value]
  }
  if {abs($difference) > $tolerance_ps} {
    puts [format "OVER %s %s (%s): flat %.2f, model %.2f, difference %+.2f ps" $kind $object $clock $flat_value $value $difference]
    incr failures
  }
}
dict for {key row} $flat {
  puts "MISS $key: flat only"
  incr failures
}
dict for {kind row} $worst {
  lassign $row object difference flat_value value
  set good [expr {[dict exists $within $kind] ? [dict get $within $kind] : 0}]
  puts [format "WORST %s %s %s %s: flat %.2f, model %.2f, difference %+.2f ps; %d of %d within %s ps" \
    $mode $corner $kind $object $flat_value $value $difference $good [dict get $counts $kind] $tolerance_ps]
}
if {$failures} {
  puts "liberty read-back $mode $corner: FAIL, $failures figures miss or differ by more than $tolerance_ps ps ($compared compared, $skipped bounded by exceptions)"
  exit 1
}
puts "liberty read-back $mode $corner: PASS, $compared figures within $tolerance_ps ps, $skipped bounded by exceptions"
