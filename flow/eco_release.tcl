# Release 1.1 ECO on release 1.0's final database, one session a pass
#
#   timing  setup and hold of one mode, and the hold endpoints under the aim
#   patch   functional patch of the clock switches, a delay buffer at each
#           listed hold endpoint, placement of the new cells and a route of
#           the nets that changed

set start_time [clock seconds]
set pass $::env(ECO_PASS)
source $::env(SCRIPTS_DIR)/util.tcl
# The patch pass edits the database alone and needs no timer: with the
# libraries loaded, a session that had patched the cones crashed when it
# then reconnected a macro pin.
if {$pass eq "timing"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ECO_DB_IN)
if {$pass eq "timing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc finish {status} {
  set peak [exec awk {/VmHWM/ {print $2}} /proc/[pid]/status]
  puts [format "ECO %s: %d s, peak memory %.1f GB" $::env(ECO_LABEL) [expr {[clock seconds] - $::start_time}] \
    [expr {$peak / 1048576.0}]]
  exit $status
}

# Timing pass
#
# Shift leaves scan_en free, as the shift timing check does, so that the
# chains through clock gates are timed for hold too. The release's extra
# switch constraints follow the mode's own.
if {$pass eq "timing"} {
  set mode $::env(ECO_MODE)
  set hold_aim $::env(ECO_HOLD_AIM)
  set spef $::env(ECO_SPEF)
  if {![file exists $spef]} {
    error "ECO timing: no parasitics $spef"
  }
  set clock_tree_built 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/[dict get {func_w func_w.sdc func_n func_n.sdc shift shift_free.sdc} $mode]
  read_sdc eco/switches.sdc
  set_propagated_clock [all_clocks]
  # A load set by the constraints counts only once the SPEF is read again.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  set endpoints {}
  foreach corner $::env(CORNERS) {
    # A path object is read before the next search, which can leave it
    # stale (the timer crashed on such a read here).
    set setup [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $setup] == 0} {
      error "ECO timing: no setup path at $corner in mode $mode"
    }
    set setup_worst [get_property [lindex $setup 0] slack]
    set hold [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $hold] == 0} {
      error "ECO timing: no hold path at $corner in mode $mode"
    }
    set hold_worst [get_property [lindex $hold 0] slack]
    set under [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_aim \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "ECO timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints under %.1f ps" \
      $mode $corner $setup_worst $hold_worst [llength $under] $hold_aim]
    foreach path $under {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
        dict set endpoints $name [list $slack $corner]
      }
    }
  }

  # Slew and capacitance against Liberty's and the constraints' limits, at
  # either corner (the timer's fanout count crashed this session)
  puts [format "ECO timing %s: %d slew, %d capacitance violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {[sta::max_slew_violation_count] > 0} {
    report_check_types -max_slew -violators
  }

  # Setup at SS of each listed endpoint, which a delay buffer must keep
  set stream [open $::env(ECO_LIST) w]
  dict for {name entry} $endpoints {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      error "ECO timing: hold endpoint $name is not a cell pin"
    }
    set setup_paths [find_timing_paths -path_delay max -to $pins -scenes slow -group_path_count 1]
    set setup [expr {[llength $setup_paths] > 0 ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
    puts $stream [format "%s %.2f %s %.2f" $name {*}$entry $setup]
  }
  close $stream
  finish 0
}

if {$pass ne "patch"} {
  error "ECO: unknown pass $pass"
}

proc register_name {name} {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {}
}
proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]
}
# The database escapes the brackets of bus bits in names, the netlists
# that scripts/eco_cones.py reads do not.
proc registers_by_name {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} {
      dict lappend found [string map {\\ {}} [register_name [$inst getName]]] $inst
    }
  }
  return $found
}
proc one_register {registers name} {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "ECO patch: register $name is not one cell of the database"
  }
  return [lindex [dict get $registers $name] 0]
}

global_route -start_incremental

set added {}
set touched {}

# Hold
#
# A chain of delay buffers in front of each endpoint that the timing passes
# listed under the aim in any mode, long enough to lift it to the aim, where
# setup at SS keeps 40 ps after it. A BUFx2 adds 7 to 9 ps at FF and about
# 15 ps at SS, counted as 6 and 20 ps. The port budgets follow the mean
# clock arrival of each clock's registers, so the flops that the patch adds
# beside a clock pin move the input and output paths of that clock by up to
# 12 ps, more than one buffer mends.
set endpoints {}
foreach list [split $::env(ECO_LISTS)] {
  set stream [open $list]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      error "ECO patch: unreadable line in $list: $line"
    }
    lassign $line name slack corner setup
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [list $slack $setup]
    } else {
      lassign [dict get $endpoints $name] worst_slack worst_setup
      dict set endpoints $name [list [expr {min($slack, $worst_slack)}] [expr {min($setup, $worst_setup)}]]
    }
  }
  close $stream
}
# The buffer is made in the database itself, and the endpoint found there
# by name: insert_buffer and a macro's bus pin through the timer each
# crashed the session here.
proc db_pin {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 $slash-1]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "ECO patch: no cell for endpoint $name"
  }
  set term [$inst findITerm [string range $name $slash+1 end]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "ECO patch: no connected pin for endpoint $name"
  }
  return $term
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set serial 0
set hold_aim $::env(ECO_HOLD_AIM)
dict for {name entry} $endpoints {
  lassign $entry slack setup
  set count [expr {max(1, int(ceil(($hold_aim - $slack) / 6.0)))}]
  if {$setup < 40.0 + 20.0 * $count} {
    puts [format "ECO patch: %s left at hold %.1f ps, setup %.1f ps too small for %d buffers" $name $slack $setup $count]
    continue
  }
  set term [db_pin $name]
  lassign [$term getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $buffer_master eco_hold${round}_$serial]
    set buffered [odb::dbNet_create $block eco_hold${round}_${serial}_net]
    $term disconnect
    $term connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$net getName] $net
    dict set touched [$buffered getName] $buffered
    set term [$buffer findITerm A]
    incr serial
  }
  puts [format "ECO patch: %d delay buffers at %s (hold %.1f ps, setup %.1f ps)" $count $name $slack $setup]
}

# Functional patch
#
# scripts/eco_cones.py lists the registers whose logic the patched RTL
# changes and the new netlist's cells that the change needs. A register
# whose cell changes is replaced by the new netlist's cell, which takes over
# the old one's clock and output nets and its place; a register whose cell
# stays keeps it (a scan flop, with its chain) and has the inputs that
# changed connected to new logic (eco_rewires). A few nets of the database
# are driven by new logic from then on (eco_drives): the cell that drove
# such a net keeps its output on a net of its own, which the new logic may
# read. The new cells are named eco_* beside the database's own. Ports,
# registers and the database's cells are found by name. Logic that then
# drives nothing is removed.
set eco_replaced {}
set eco_added {}
set eco_removed {}
set eco_cells {}
set eco_drives {}
set eco_rewires {}
if {$::env(ECO_CONES) ne ""} {
  source $::env(ECO_CONES)
}
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO patch: no cell $name in the database"
  }
  return $inst
}
set registers [registers_by_name]
set old {}
set lost_loads {}
set removed_cells {}
foreach name [concat $eco_replaced $eco_removed] {
  set inst [one_register $registers $name]
  dict set old $name location [$inst getLocation]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set old $name [[$term getMTerm] getName] $net
    dict set touched [$net getName] $net
    if {[$term isInputSignal]} {
      dict set lost_loads [$net getName] $net
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# The nets that new logic drives: each loses its driver here, which moves
# to a net of its own.
set driven {}
foreach drive $eco_drives {
  lassign $drive cell_name pin reference
  set term [[find_cell $cell_name] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "ECO patch: $cell_name/$pin drives no net"
  }
  set net [$term getNet]
  $term disconnect
  set was [odb::dbNet_create $block eco_was_[regsub -all {[^A-Za-z0-9_.]} [$net getName] _]]
  $term connect $was
  dict set lost_loads [$was getName] $was
  dict set touched [$was getName] $was
  dict set touched [$net getName] $net
  lappend driven [list $net $reference]
}

# A port or a register output that the new cones read is taken from the
# copy of that signal nearest to the replaced registers, among the nets
# that the database's buffers drive from it, so that the new cells reuse
# the buffer chains that fed the cells they replace.
set anchor_x 0
set anchor_y 0
dict for {name entry} $old {
  lassign [dict get $entry location] x y
  incr anchor_x $x
  incr anchor_y $y
}
if {[dict size $old] > 0} {
  set anchor_x [expr {$anchor_x / [dict size $old]}]
  set anchor_y [expr {$anchor_y / [dict size $old]}]
}
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach term [[lindex $copies $index] getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}
proc nearest_copy {net} {
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    foreach term [$copy getITerms] {
      set inst [$term getInst]
      if {[$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

set first_cell [llength $added]
foreach entry $eco_cells {
  lassign $entry kind cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO patch: no cell $master_name"
  }
  if {$kind eq "register"} {
    set name [string map {[ \\[ ] \\]} $cell]
  } else {
    set name eco_[regsub -all {[^A-Za-z0-9_.]} $cell _]
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO patch: $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  if {$kind eq "register" && [dict exists $old [register_name $cell] location]} {
    lassign [dict get $old [register_name $cell] location] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
# The net that a reference of scripts/eco_cones.py names
proc reference_net {reference} {
  global old registers eco_added block
  lassign $reference type what what_pin
  switch $type {
    old {
      if {![dict exists $old $what $what_pin]} {
        error "ECO patch: $what had no net on $what_pin"
      }
      set net [dict get $old $what $what_pin]
    }
    clock {
      if {[dict exists $old $what CLK]} {
        set net [dict get $old $what CLK]
      } else {
        set net [[[one_register $registers $what] findITerm CLK] getNet]
      }
    }
    port {
      set bterm [$block findBTerm $what]
      if {$bterm eq "NULL"} {
        error "ECO patch: no port $what"
      }
      set net [nearest_copy [$bterm getNet]]
    }
    register {
      set term [[one_register $registers $what] findITerm $what_pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_.]} $what _]_$what_pin]
        $term connect $net
      } elseif {[lsearch -exact $eco_added $what] < 0} {
        set net [nearest_copy $net]
      }
    }
    cell {
      set net [[[find_cell $what] findITerm $what_pin] getNet]
      if {$net eq "NULL"} {
        error "ECO patch: $what/$what_pin drives no net"
      }
    }
    net {
      set net_name eco_[regsub -all {[^A-Za-z0-9_.]} $what _]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    default {
      error "ECO patch: unknown reference $reference"
    }
  }
  return $net
}
set registers [registers_by_name]
foreach entry $eco_cells inst [lrange $added $first_cell end] {
  lassign $entry kind cell master_name pins
  foreach {pin reference} $pins {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Rewired registers: each input that changed leaves its net for the new one.
foreach rewire $eco_rewires {
  lassign $rewire name pins
  set inst [one_register $registers $name]
  foreach {pin reference} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "ECO patch: $name has no pin $pin"
    }
    set net [$term getNet]
    if {$net ne "NULL"} {
      $term disconnect
      dict set lost_loads [$net getName] $net
      dict set touched [$net getName] $net
    }
    set net [reference_net $reference]
    $term connect $net
    dict set touched [$net getName] $net
  }
  puts "ECO patch: rewired [$inst getName] at [dict keys $pins]"
}

# Driven nets: the new net that drives each is merged into it.
foreach item $driven {
  lassign $item net reference
  set source [reference_net $reference]
  if {[lindex $reference 0] ne "net" || [llength [$source getBTerms]] > 0} {
    error "ECO patch: a driven net must take a new net, not $reference"
  }
  foreach term [$source getITerms] {
    $term disconnect
    $term connect $net
  }
  dict unset touched [$source getName]
  odb::dbNet_destroy $source
  puts "ECO patch: [$net getName] driven by new logic"
}

# Dead logic: a cell whose outputs drive nothing any more goes, and its
# inputs are looked at in turn. Registers and clock cells stay.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}
# Nets go by name on the work list, since a net can be listed twice and is
# destroyed on its first visit.
set work [dict keys $lost_loads]
while {[llength $work] > 0} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [net_has_loads $net]} continue
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || [is_register $driver] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach term [$driver getITerms] {
    set input_net [$term getNet]
    if {[$term isInputSignal] && $input_net ne "NULL"} {
      lappend work [$input_net getName]
      dict set touched [$input_net getName] $input_net
    }
  }
  lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
  dict unset touched $net_name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    dict unset touched $net_name
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
puts "ECO patch: [llength $eco_replaced] registers replaced, [llength $eco_added] added, [llength $eco_removed] removed,\
  [expr {[llength $eco_cells] - [llength $eco_replaced] - [llength $eco_added]}] logic cells added,\
  [llength $driven] nets driven anew, [llength $eco_rewires] registers rewired"
foreach cell $removed_cells {
  puts "ECO patch: removed $cell"
}

# New cells go beside the placed cells that they connect to, in rounds, so
# that a cell whose neighbours are all new waits until they stand. A new
# register leaves its clock net out (a leaf's sinks spread over its whole
# cluster) and goes beside the cells that its output drives, where the
# patch's long paths run: in_horizon feeds the take logic, and placed at
# the mean of its neighbours with its clock leaf's sinks among them, it
# stood 110 um from that logic in a trial. Only a round that places
# nothing else lets a register stand by its inputs too.
proc placed_neighbours {inst outputs_only} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[is_register $inst] && ([[$term getMTerm] getName] eq "CLK" || [$net getSigType] eq "CLOCK")} continue
    if {$outputs_only && ![$term isOutputSignal]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  return [list $count $x $y]
}
set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
set by_inputs 0
while {[llength $unplaced] > 0} {
  set left {}
  set places {}
  foreach inst $unplaced {
    set register [is_register $inst]
    lassign [placed_neighbours $inst $register] count x y
    if {$count == 0 && $register && $by_inputs} {
      lassign [placed_neighbours $inst 0] count x y
    }
    if {$count == 0} {
      lappend left $inst
    } else {
      lappend places [list $inst [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  if {[llength $places] == 0} {
    if {!$by_inputs} {
      set by_inputs 1
      continue
    }
    error "ECO patch: [[lindex $left 0] getName] connects to no placed cell"
  }
  set by_inputs 0
  foreach place $places {
    lassign $place inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}

# Long wires into the new logic
#
# A new cell that reads a signal of the database from far away hangs a long
# wire on a driver that repair sized for its old loads: release 1.0 kept the
# switches' select logic 40 um from u_ctrl.mode_sel, the first ECO placed it
# beside the switches, and the flop's net then broke the slew limit at SS
# over 180 um. Where a new cell stands further than ECO_REACH um from the
# database cell that drives its input, a chain of buffers runs from beside
# that driver to the new loads, each driving at most ECO_REACH um of wire.
# Port nets are left alone: the port's own buffer chain is read from its
# nearest copy. The path from u_ctrl.mode_sel leaves a tree leaf at about
# 390 ps and ends at a switch flop clocked at the root: four BUFx4f_R at
# 60 um took 201 ps of it and missed setup at SS by 43 ps in a trial, and
# three BUFx12f_L at 90 um read 116 ps faster in a placement estimate.
set reach [expr {$::env(ECO_REACH) * $dbu}]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set new_cells {}
foreach inst [lrange $added $first_cell end] {
  dict set new_cells [$inst getName] 1
}
set long_nets {}
foreach inst [lrange $added $first_cell end] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set long_nets [$net getName] $net
  }
}
set chain_serial 0
set chained 0
dict for {net_name net} $long_nets {
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $new_cells [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  set far 0
  set sum_x 0
  set sum_y 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![dict exists $new_cells [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
    lappend loads $term
  }
  if {$far <= $reach} continue
  set target_x [expr {$sum_x / [llength $loads]}]
  set target_y [expr {$sum_y / [llength $loads]}]
  set count [expr {int(ceil(double($far) / $reach))}]
  set from $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master eco_reach${round}_$chain_serial]
    set to [odb::dbNet_create $block eco_reach${round}_${chain_serial}_net]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation [expr {$driver_x + ($target_x - $driver_x) * $index / $count}] \
      [expr {$driver_y + ($target_y - $driver_y) * $index / $count}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$to getName] $to
    set from $to
    incr chain_serial
  }
  foreach term $loads {
    $term disconnect
    $term connect $from
  }
  dict set touched $net_name $net
  incr chained
  puts [format "ECO patch: %d buffers from %s to %d new loads over %.1f um" $count [$driver getName] \
    [llength $loads] [expr {double($far) / $dbu}]]
}
puts "ECO patch: $chained long nets into the new logic buffered"

# Synthesis sizes the new cells without wires. A new logic cell that drives
# more than eight pins takes the x3 size of its cell, or x4 or x2 where the
# library has no x3, and one that drives more than 24 takes x4 (x5, x3, x2):
# the patched reset's inverter (INVx1, 14 pins at both switches) read 306 ps
# of slew at SS in a trial, against the 320 ps limit, and an OR3x1 that came
# to drive a write enable of the register file (37 pins; OR3 has no x3)
# read 565 ps.
set resized_new 0
foreach inst [lrange $added $first_cell end] {
  if {[is_register $inst] || ![regexp {^(.*)x1_(ASAP7_75t_.)$} [[$inst getMaster] getName] -> base flavour]} continue
  set pins 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr pins
      }
    }
  }
  if {$pins > 24} {
    set sizes {x4 x5 x3 x2}
  } elseif {$pins > 8} {
    set sizes {x3 x4 x2}
  } else {
    continue
  }
  foreach size $sizes {
    set bigger [[ord::get_db] findMaster ${base}${size}_$flavour]
    if {$bigger ne "NULL"} {
      puts "ECO patch: [$inst getName] drives $pins pins, [[$inst getMaster] getName] -> [$bigger getName]"
      $inst swapMaster $bigger
      incr resized_new
      break
    }
  }
}

# Placement
#
# Only the new cells move. Fill and decap cells are taken out in a window
# around each new cell, so that the legalizer finds sites beside it, and
# the gaps that are left are filled again.
set window_x [expr {3 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set fill_removed 0
set targets {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  lappend targets [list [expr {$x - $window_x}] [expr {$y - $row_height}] [expr {$x + $width + $window_x}] [expr {$y + 2 * $row_height}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach target $targets {
    lassign $target x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
set locked {}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO patch: [llength $added] cells placed, $fill_removed fill cells taken out around them"

# Route
#
# Every net whose pins changed loses its wires and is routed again from the
# incremental global route. The router may move neighbours to clear the new
# cells' pins. A route that stops with DRT-1231 (a pin without an access
# point) on a net that was not touched goes again with that net's wires
# taken off too.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    error "ECO patch: [$net getName] has no route guides after global routing"
  }
}
puts "ECO patch: [dict size $touched] nets rerouted"

set drc_report $::env(REPORTS_DIR)/eco_release_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$stopped} break
  set blocked {}
  foreach line [split $route_log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s,;()'"]+} [string map {\\ {}} $line]] {
      set net [$block findNet [regsub {^(net|iterm):} $word {}]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set blocked [$net getName] $net
      }
    }
  }
  if {$attempt == 3 || [dict size $blocked] == 0} {
    error "ECO patch: detailed route stopped ($message) in attempt $attempt"
  }
  puts "ECO patch: route stopped with DRT-1231, nets routed again: [dict keys $blocked]"
  foreach net [dict values $blocked] {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [drt::detailed_route_num_drvs]
puts "ECO patch: $violations routing violations after the route"
if {![design_is_routed -verbose]} {
  error "ECO patch: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB_OUT)
finish [expr {$violations > 0}]
