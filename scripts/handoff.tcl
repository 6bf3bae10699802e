# Liberty models of one mode at one corner, a late one and an early one

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# One corner a session, so that a fast model never carries slow delays
if {![llength $::env(HANDOFF_LIBERTY)]} {
  error "no Liberty files for $corner"
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The mode's constraints without driving cells, with the slews that the
# drivers give at the inputs (measured by handoff_sdc.tcl) instead. The
# budgets count from the clock edge at the pin, so that an input's arrival
# does not move with the derate below. The SPEF is read again after them,
# since a load set after read_spef is timed only once the SPEF is read
# again.
read_spef $::env(HANDOFF_SPEF)
set handoff_edge_budgets 1
# HANDOFF_INPUT_DRIVERS at 1 moves each input constraint to flat timing with
# the budgets' driver on the pin's wire (below); release 1.x's views leave it
# at 0. The drivers and derates of the SDC are then kept while the
# constraints are read: with handoff_input_drivers at 1 the constraints hand
# each data input's driver to the command that they renamed, which here
# records it without setting it.
set input_driver_fix [expr {[info exists ::env(HANDOFF_INPUT_DRIVERS)] && $::env(HANDOFF_INPUT_DRIVERS)}]
if {$input_driver_fix} {
  set input_drivers {}
  set derates {}
  rename set_driving_cell sta_set_driving_cell
  proc set_driving_cell {args} {
    lappend ::input_drivers $args
  }
  rename set_timing_derate sta_set_timing_derate
  proc set_timing_derate {args} {
    lappend ::derates $args
    sta_set_timing_derate {*}$args
  }
  set handoff_input_drivers 1
  source [file join [file dirname [info script]] handoff_constraints.tcl]
  foreach command {set_driving_cell set_timing_derate} {
    rename $command ""
    rename sta_$command $command
  }
} else {
  set handoff_input_drivers 0
  source [file join [file dirname [info script]] handoff_constraints.tcl]
}
source $out/${mode}_${corner}_input_slews.tcl
read_spef $::env(HANDOFF_SPEF)

# In shift, scan_en is released for the model. Held at 1 it holds every
# clock gate's test enable, OpenSTA then passes no scan_clk edge to the
# registers behind the gates, and the chains that end there would lose their
# scan_in and scan_out arcs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# write_timing_model leaves the timing derate out, so the late model is
# written with nominal delays and its input constraints are corrected below.
set library duc_${mode}_${corner}
set late_model $out/$library.lib
set early_model $out/${library}_early.lib
write_timing_model -library_name $library -cell_name duc $late_model
set stream [open $late_model]
set lines [split [read $stream] \n]
close $stream

# write_timing_model leaves the last load of its sweep in the reduced
# parasitics of the output nets, so the SPEF is read again before the block
# is timed at the budgets' loads below.
read_spef $::env(HANDOFF_SPEF)

# Every values line of a pin's timing groups: line number, pin, related pin,
# timing type, table, the table's loads and the pin's capacitance
set tables {}
set number 0
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set related ""
    set type ""
    set capacitance 0
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    set loads {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> loads]} {
    set loads [lmap load [split $loads ,] {string trim $load}]
  } elseif {[regexp {^\s*values\(} $line] && $related ne ""} {
    lappend tables [list $number $pin $related $type $table $loads $capacitance]
  }
  incr number
}

proc port_clocks {port} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend clocks $clock
      }
    }
  }
  if {![llength $clocks]} {
    error "no clock on $port"
  }
  return $clocks
}

# Every value of a table line moved by an amount
proc shift_values {line amount} {
  regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail
  set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $amount}]}]
  return $head[join $shifted ,]$tail
}

# Worst slack of the checks that a constraint of the model stands for. A
# pin with a single group of constraints for setup or for hold takes its own
# slack, which is the same figure and much faster to read.
proc constraint_slack {pin related type table} {
  global constraint_groups
  if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type -> check clock_edge]} {
    error "$pin: constraint of timing type $type"
  }
  set side [expr {$check in {setup recovery} ? "max" : "min"}]
  set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
  set data_edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
  if {[llength [dict get $constraint_groups "$pin $side"]] == 1} {
    return [get_property [get_ports $pin] slack_${side}_$data_edge]
  }
  set paths [find_timing_paths -${data_edge}_from [get_ports $pin] -${clock_edge}_to [port_clocks $related] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "$pin: no path behind the $type $table against $related"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Constraint groups of each pin, for setup and for hold
set constraint_groups {}
foreach row $tables {
  lassign $row number pin related type table
  if {[regexp {^(setup|recovery|hold|removal)_} $type -> check]} {
    set side [expr {$check in {setup recovery} ? "max" : "min"}]
    if {![dict exists $constraint_groups "$pin $side"] || "$related $type" ni [dict get $constraint_groups "$pin $side"]} {
      dict lappend constraint_groups "$pin $side" "$related $type"
    }
  }
}

# Input constraints with and without the derate. A constraint is the worst
# data delay less clock delay plus the library's check (its negative for
# hold), so the derate moves it by what it takes from the worst check's
# slack. A top's derate cannot reach inside a check arc, so the model must
# carry the block's own.
set derated {}
foreach row $tables {
  lassign $row number pin related type table
  if {$table in {rise_constraint fall_constraint}} {
    dict set derated $number [constraint_slack $pin $related $type $table]
  }
}
unset_timing_derate
set corrections {}
foreach row $tables {
  lassign $row number pin related type table
  if {[dict exists $derated $number]} {
    dict set corrections $number [expr {[constraint_slack $pin $related $type $table] - [dict get $derated $number]}]
  }
}
set derate_corrections $corrections

# Delay from the input delay to the first load of a pin, for each key of
# pin, edge and side. The port's own arrival is the input delay alone, since
# OpenSTA puts the driver's delay on the port's net.
proc input_delays {keys} {
  set delays {}
  foreach key $keys {
    lassign $key pin edge side
    set port_pin [sta::get_port_pin [get_ports $pin]]
    set loads [lmap load [get_pins -of_objects [[$port_pin term] net]] {expr {[$load is_load] ? $load : [continue]}}]
    if {![llength $loads]} {
      error "$pin: constraint on an input without a load"
    }
    set property arrival_${side}_$edge
    dict set delays $key [expr {[get_property [lindex $loads 0] $property] - [get_property $port_pin $property]}]
  }
  return $delays
}

# Input constraints at the budgets' drivers. A top drives the model's pin
# as a lumped capacitance, which the driver charges faster than the pin's
# wire, and the constraint then adds the wire's delay from an ideal ramp at
# the pin. On a long input wire (scan_mode's 2.1 kOhm and 7.1 fF) the sum
# is 6 ps slower than flat timing, which gives the driver the wire's
# resistance. Each constraint is therefore moved by the difference, with the
# derate: its slack from the pin as the top times it, less flat timing's
# slack with the driver on the wire. OpenSTA keeps a driving cell once it
# is set, so this comes after the constraints' own slacks. The lumped
# delay calculator gives the driver's delay into the pin's capacitance.
if {$input_driver_fix} {
  foreach driver $input_drivers {
    set_driving_cell {*}$driver
  }
  foreach derate $derates {
    set_timing_derate {*}$derate
  }
  set keys {}
  foreach row $tables {
    lassign $row number pin related type table
    if {[dict exists $derated $number]} {
      set side [expr {[regexp {^(setup|recovery)_} $type] ? "max" : "min"}]
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      dict set keys $number [list $pin $edge $side]
    }
  }
  set_delay_calculator lumped_cap
  set lumped_delays [input_delays [lsort -unique [dict values $keys]]]
  set_delay_calculator dmp_ceff_elmore
  set driven {}
  foreach row $tables {
    lassign $row number pin related type table
    if {![dict exists $keys $number]} {
      continue
    }
    set side [lindex [dict get $keys $number] 2]
    set driver [dict get $lumped_delays [dict get $keys $number]]
    set top [expr {[dict get $derated $number] + ($side eq "max" ? -$driver : $driver)}]
    set flat [constraint_slack $pin $related $type $table]
    dict set driven $number [expr {$top - $flat}]
    dict set corrections $number [expr {[dict get $corrections $number] + $top - $flat}]
  }
  unset_timing_derate
  puts [format "%d input constraints corrected for the budgets' drivers, by %.2f to %.2f ps" [dict size $driven] \
    [tcl::mathfunc::min {*}[dict values $driven]] [tcl::mathfunc::max {*}[dict values $driven]]]
}

dict for {number correction} $corrections {
  lset lines $number [shift_values [lindex $lines $number] $correction]
}
puts [format "%d input constraints corrected for the derate, by %.2f to %.2f ps" [dict size $derate_corrections] \
  [tcl::mathfunc::min {*}[dict values $derate_corrections]] [tcl::mathfunc::max {*}[dict values $derate_corrections]]]

# Latest and earliest arrival at an output after an edge of a clock (ps)
proc output_arrivals {port edge clocks clock_edge} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set names [lmap clock $clocks {get_name $clock}]
  set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock launch]} {
        continue
      }
      if {$clock ni $names || $launch ne $mark} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e12}]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {![dict exists $found max] || ![dict exists $found min]} {
    error "$port: no $edge arrival after a $clock_edge edge of $names"
  }
  return $found
}

# Table value at a load, linear between and beyond the table's loads as
# OpenSTA reads it
proc table_value {line loads load} {
  regexp {values\("([^"]*)"\)} $line -> values
  set values [split $values ,]
  set last [expr {[llength $loads] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Clock to output tables, late and early. write_timing_model times the
# port's net as a lumped load on the last buffer, so its tables leave out
# most of the wire's own delay and slew between the buffer and the pin
# (up to 6 ps of delay and 42 ps of slew at FF), and it gives each
# output its latest arrival only. Each table is moved so that at the load
# that a top sees with the budgets' set_load (the port's load and the pin's
# capacitance) it gives the latest, or in the early model the earliest,
# arrival and slew at the pin, without derate. Elsewhere it keeps
# write_timing_model's slope, since OpenSTA times a port load set after
# read_spef only once the SPEF is read again, and a sweep would cost a SPEF
# read a load. The path iterators need the arrivals brought up to date.
sta::worst_slack_cmd max
set early_lines $lines
set moves {}
foreach row $tables {
  lassign $row number pin related type table loads capacitance
  if {$table ni {cell_rise cell_fall rise_transition fall_transition}} {
    continue
  }
  if {![regexp {^(rising|falling)_edge$} $type -> clock_edge]} {
    error "$pin: clock to output arc of timing type $type"
  }
  set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set port [get_ports $pin]
  if {[string match cell_* $table]} {
    set targets [output_arrivals $pin $edge [port_clocks $related] $clock_edge]
  } else {
    set targets [dict create max [get_property $port slew_max_$edge] min [get_property $port slew_min_$edge]]
  }
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15 + $capacitance}]
  set value [table_value [lindex $lines $number] $loads $load]
  set late [expr {[dict get $targets max] - $value}]
  set early [expr {[dict get $targets min] - $value}]
  lset lines $number [shift_values [lindex $lines $number] $late]
  lset early_lines $number [shift_values [lindex $early_lines $number] $early]
  dict lappend moves "late $table" $late
  dict lappend moves "early $table" $early
}
dict for {kind shifts} $moves {
  puts [format "%d %s tables moved by %.2f to %.2f ps" [llength $shifts] $kind \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# Provenance in each library's comment, which the rebuilt check leaves out
proc write_model {path name lines note} {
  set text [join $lines \n]
  if {![regsub {library \(\S+\)} $text "library ($name)" text]} {
    error "$path has no library name"
  }
  if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
    error "$path has no comment attribute"
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "$path written"
}
set note "$::env(HANDOFF_NOTE), mode $mode at $corner"
write_model $late_model $library $lines "$note, late"
write_model $early_model ${library}_early $early_lines "$note, early"
