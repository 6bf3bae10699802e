# Hold ECO on the routed database in one mode, or its timing report alone

set start_time [clock seconds]
set eco_dir [file dirname [file normalize [info script]]]
set mode $::env(ECO_MODE)
set database $::env(ECO_DB)
set pass $::env(ECO_PASS)
set repair [expr {$pass in {repair mend clock setup slew hold skew reroute}}]
set stem $::env(RESULTS_DIR)/eco_$mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Find, reroute and verify passes (flow/eco_check.tcl)
#
# The find pass runs the router's check on the wires of every net that the
# passes after the whole-block route rerouted, and lists the nets of each
# marker that names one of them; the reroute pass routes those nets again
# with no net held, and lists every net whose wires the route changed, and
# the verify pass fails on any marker left. The check has a session of
# its own: the router keeps the design that it first read for the rest of a
# session, so a check after a route saw the nets held as special wires (and
# none of the five corner spacings that a new session found on the same
# database), and a route after a check worked on the check's copy (600,000
# violations in a trial).
source [file join $eco_dir eco_check.tcl]
set rerouted_list $::env(RESULTS_DIR)/eco_rerouted.txt
set marker_list $::env(RESULTS_DIR)/eco_marker_nets.txt
proc nets_in {file} {
  set nets {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach name [lsort -unique [split [string trim [read $stream]] \n]] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
    close $stream
  }
  return $nets
}
if {$pass in {find verify}} {
  set rerouted {}
  dict for {name net} [nets_in $rerouted_list] {
    if {[$net getWire] ne "NULL"} {
      lappend rerouted $net
    }
  }
  lassign [check_routes $rerouted $::env(REPORTS_DIR)/eco_${mode}_${pass}_check.rpt] markers check_nets
  set stream [open $marker_list w]
  foreach name [dict keys $check_nets] {
    puts $stream $name
  }
  close $stream
  if {$pass eq "verify" && $markers > 0} {
    puts "ECO $mode: $markers markers left on the rerouted nets"
    exit 1
  }
  exit 0
}
if {$pass eq "reroute"} {
  set check_nets [nets_in $marker_list]
  if {[dict size $check_nets] == 0} {
    puts "ECO $mode: no net to route again"
    exit 0
  }
}

# Extraction
#
# The kit has one set of RC rules, so both corners read the same SPEF. It is
# read before the constraints, because the port budgets measure the clock
# arrival while the SDC is read, and again after them, because a load set
# after read_spef is not timed until the SPEF is read once more.
#
# Extraction runs in a session of its own on the database as saved
# (flow/eco_extract.tcl): extract_parasitics drops the router's patch
# records from the wires it reads, so a session that extracted and then
# saved lost every min-area patch of the block.
proc extract {name} {
  set ::env(ECO_EXTRACT_DB) $::database
  set ::env(ECO_EXTRACT_SPEF) $name
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_splash -no_init -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    -exit [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  load_parasitics $name
}
proc load_parasitics {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $name
  }
}
extract $stem.spef

# Constraints of the mode
#
# OpenSTA holds one SDC a session, so the stage runs once for each mode.
# Shift leaves scan_en free, as in the flow's shift timing, because held at
# 1 it stops the clock in every clock gate and the gated chains get no
# hold check.
set clock_tree_built 1
read_sdc constraints/[dict get {func_w func_w.sdc func_n func_n.sdc shift shift_free.sdc} $mode]
# a derivative's constraints that sign-off reads in every mode
if {[info exists ::env(MODE_SDC_EXTRA)]} {
  foreach sdc $::env(MODE_SDC_EXTRA) { read_sdc $sdc }
}
set_propagated_clock [all_clocks]
load_parasitics $stem.spef

# Hold margin
#
# The SDC already holds the 8 ps of hold uncertainty, so sign-off needs no
# more than zero slack. The repair still aims 6 ps above it: timed flat in
# the top, hold inside a block came out 4 to 6 ps worse than alone, and the
# new nets are timed on global routes until they are extracted.
set hold_margin 6.0

proc endpoint_count {delay corner limit} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1]
}
proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path at $corner in mode $::mode"
  }
  get_property [lindex $paths 0] slack
}

# One line a corner: setup and hold WNS with their failing endpoints, and
# the hold endpoints under the margin. Returns the worst hold slack and
# keeps the worst setup slack.
proc report_mode {label} {
  global mode hold_margin setup_worst
  set worst_hold {}
  set setup_worst {}
  foreach corner $::env(CORNERS) {
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    lappend worst_hold $hold
    set setup_worst [tcl::mathfunc::min $setup {*}$setup_worst]
    puts [format "ECO %s %s %s: setup WNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing, %d under %.0f ps" \
      $label $mode $corner $setup [endpoint_count max $corner 0] \
      $hold [endpoint_count min $corner 0] [endpoint_count min $corner $hold_margin] $hold_margin]
  }
  return [tcl::mathfunc::min {*}$worst_hold]
}

# Run time and peak memory of the session, then its exit status
proc finish {failures} {
  set peak [exec awk {/VmHWM/ {print $2}} /proc/[pid]/status]
  puts [format "ECO %s: %d s, peak memory %.1f GB" $::mode [expr {[clock seconds] - $::start_time}] [expr {$peak / 1048576.0}]]
  exit [expr {$failures > 0}]
}

proc unwire {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Holding nets for the detailed route
#
# The router builds a full grid in every tile that holds a net to route,
# which took this block past 25 GB when nets that span it were among them.
# Every net that keeps its wires is therefore held for the route as a
# special net, with its shapes copied into special wires, so the router
# treats it as fixed and works only where the rerouted nets run. Its own
# wire is detached meanwhile and its guides are taken off. Its pins are
# disconnected too, because the router crashes when it stores access points
# for the pins of a special net (odb::dbITerm::setAccessPoint). Wire, pins
# and guides come back after the route.
proc guides_take {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  return $guides
}
proc guides_restore {net guides} {
  foreach entry $guides {
    lassign $entry layer via_layer x_min y_min x_max y_max congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Shapes of a routed wire as special wires: each segment, patch and via as
# the wire's path iterator gives it, a via at its point. (The wire decoder's
# patches, RECT records, cannot be read from Tcl: getRect takes output
# arguments, which stopped the second run of this stage.)
proc wire_to_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
}

set held {}
set held_terms {}
proc hold {net} {
  global held held_terms
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  set terms [$net getITerms]
  foreach term $terms {
    dict set held_terms [$term getName] [$net getName]
    $term disconnect
  }
  dict set held [$net getName] [list $wire $terms [guides_take $net]]
}

# Guides drawn from a held net's own shapes, each widened to whole global
# route cells, and on both layers of a via
set gcell_step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
proc guides_from_shapes {net} {
  global gcell_step
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      set x_min [expr {int(floor([$shape xMin] / double($gcell_step))) * $gcell_step}]
      set y_min [expr {int(floor([$shape yMin] / double($gcell_step))) * $gcell_step}]
      set x_max [expr {int(ceil([$shape xMax] / double($gcell_step))) * $gcell_step}]
      set y_max [expr {int(ceil([$shape yMax] / double($gcell_step))) * $gcell_step}]
      foreach layer $layers {
        dict set boxes [list $layer $x_min $y_min $x_max $y_max] 1
      }
    }
  }
  set guides {}
  foreach box [dict keys $boxes] {
    lassign $box layer x_min y_min x_max y_max
    lappend guides [list $layer $layer $x_min $y_min $x_max $y_max 0 0 0]
  }
  return $guides
}

proc release {net {from_shapes 0}} {
  global held held_terms
  lassign [dict get $held [$net getName]] wire terms guides
  if {$from_shapes} {
    set guides [guides_from_shapes $net]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach term $terms {
    $term connect $net
    dict unset held_terms [$term getName]
  }
  $wire attach $net
  guides_restore $net $guides
  dict unset held [$net getName]
}

# Wires on M1 or M2 over a new or changed cell
set tile_size 5000
proc over_footprint {net} {
  global footprint_tiles tile_size
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} continue
      set left [$shape xMin]
      set bottom [$shape yMin]
      set right [$shape xMax]
      set top [$shape yMax]
      for {set x [expr {$left / $tile_size}]} {$x <= $right / $tile_size} {incr x} {
        for {set y [expr {$bottom / $tile_size}]} {$y <= $top / $tile_size} {incr y} {
          if {![dict exists $footprint_tiles $x,$y]} continue
          foreach footprint [dict get $footprint_tiles $x,$y] {
            lassign $footprint x_min y_min x_max y_max
            if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# DRT-1231 names a pin or a net; the held nets among them
proc held_nets_in {text pattern} {
  global block held held_terms
  set found {}
  foreach line [split $text \n] {
    if {![string match $pattern $line]} continue
    foreach word [regexp -all -inline {[^\s,;()'"]+} [string map {\\ {}} $line]] {
      set word [regsub {^(net|iterm):} $word {}]
      if {[dict exists $held_terms $word]} {
        set word [dict get $held_terms $word]
      }
      set net [$block findNet $word]
      if {$net ne "NULL" && [dict exists $held [$net getName]]} {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}

# The mend pass takes what the repair pass left under the mend margin
set mend_margin 2.0

# Clock pass: the leaves of the core and sample roots that the routed tree
# clocks too early for the skew target get a delay buffer in front of them
# (mode func_w; W and N share the tree below the switches). Latencies are
# those of the clock report and of the port budgets: SS, without the OCV
# derate. The routed tree of the first clean run of this flow spread 85.7 ps
# over 13,070 flops against the 80 ps that the specification allows, with
# its earliest leaves 12 to 20 ps ahead of the rest; the latest leaves set
# the limit. A leaf is lifted when its earliest flop lies more than
# skew_aim under the latest flop, by a chain of BUFx2 (about 12 ps each at
# SS, counted low) long enough to close the gap, unless the setup slack of
# the paths that its flops launch would not keep 5 ps after the lift.
set skew_aim 74.0
set lift_step 12.0
proc clock_lifts {} {
  global skew_aim lift_step
  set latency {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ni {core_w smp_w}} continue
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {[string match u_*_switch.* $name] || [string match */clk $name] || ![dict exists $corners slow]} continue
      dict set latency $name [expr {1e12 * [dict get $corners slow]}]
    }
  }
  if {[dict size $latency] == 0} {
    error "ECO clock: no latencies of core_w or smp_w"
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set earliest [tcl::mathfunc::min {*}[dict values $latency]]
  set floor [expr {$latest - $skew_aim}]
  puts [format "ECO clock: %d flops, latency %.1f to %.1f ps, spread %.1f ps, aim %.1f ps" \
    [dict size $latency] $earliest $latest [expr {$latest - $earliest}] $skew_aim]
  # Early flops by the leaf buffer that drives their clock pin
  set leaves {}
  dict for {name value} $latency {
    if {$value >= $floor} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[$term getInst] getName]
      }
    }
    if {![regexp {^clock_(core|smp)_leaf_} $driver]} {
      error "ECO clock: $name is early ([format %.1f $value] ps) and not on a leaf buffer ($driver)"
    }
    dict lappend leaves $driver $name
  }
  set lifts {}
  dict for {leaf flops} $leaves {
    set first [tcl::mathfunc::min {*}[lmap flop $flops {dict get $latency $flop}]]
    set count [expr {int(ceil(($floor - $first) / $lift_step))}]
    set launch 1e6
    set leaf_net [[[ord::get_db_block] findInst $leaf] findITerm Y]
    foreach term [[$leaf_net getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set clock_pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set paths [find_timing_paths -path_delay max -from $clock_pin -scenes slow -group_path_count 1]
      if {[llength $paths] > 0} {
        set launch [expr {min($launch, [get_property [lindex $paths 0] slack])}]
      }
    }
    set need [expr {$count * 20.0 + 5.0}]
    if {$launch < $need} {
      puts [format "ECO clock: %s left at %.1f ps, launch setup slack %.1f ps under %.1f ps" $leaf $first $launch $need]
      continue
    }
    puts [format "ECO clock: %s at %.1f ps (%d flops under the aim) gets %d BUFx2, launch setup slack %.1f ps" \
      $leaf $first [llength $flops] $count $launch]
    lappend lifts [list $leaf $count]
  }
  return $lifts
}
proc clock_lift {lifts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set serial 0
  foreach lift $lifts {
    lassign $lift leaf count
    set input [[$block findInst $leaf] findITerm A]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      # insert_buffer appends a number to the names it is given and returns
      # the buffer
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL \
        -load_pins [get_pins $leaf/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_lift$serial -net_name eco_clock_lift${serial}_net]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr serial
    }
  }
}

# Setup pass
#
# The whole-block route after the hold passes moves wires, and with them
# setup at SS by a few picoseconds (-3.2 ps in func_w on the third pass's
# database, from +1.8 ps before). Cells on the paths under the aim move one
# threshold voltage faster (R to L, L to SL), which keeps their footprint
# and pins, so the routing stands as it is. A cell whose hold slack at FF
# would come within 4 ps of the hold margin stays as it is.
set setup_aim 2.0
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc speed_up {} {
  global mode setup_aim hold_margin setup_worst
  set swaps 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_aim -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    # The output pins of every path first: each search frees the paths of
    # the one before, so the hold searches below would leave the later
    # setup paths dangling (the timer aborted on them in release 2.0's
    # second pass). get_property on the points of a path crashed the timer
    # too.
    set outputs {}
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
    }
    set chosen {}
    foreach pin $outputs {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} continue
      set inst [$term getInst]
      if {[dict exists $chosen [$inst getName]] || [faster_master [[$inst getMaster] getName]] eq "NULL"} continue
      set hold_paths [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1]
      if {[llength $hold_paths] > 0 && [get_property [lindex $hold_paths 0] slack] < $hold_margin + 4.0} continue
      dict set chosen [$inst getName] $inst
    }
    if {[dict size $chosen] == 0} break
    dict for {name inst} $chosen {
      set master [faster_master [[$inst getMaster] getName]]
      puts "ECO $mode: $name [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr swaps
    }
    set worst [worst_slack max slow]
    puts [format "ECO %s: setup round %d, %d paths under %.1f ps, %d cells swapped, worst setup %.1f ps" \
      $mode $round [llength $paths] $setup_aim [dict size $chosen] $worst]
  }
  return $swaps
}

# Slew pass
#
# A pin over its slew limit once routed gets the driver of its net one
# threshold voltage faster, which keeps its footprint and pins, so the
# routing stands. Release 2.0's second pass left three pins at SS up to
# 332 ps against 320 ps, all on one net whose INVx1 stood 70 um from two of
# its loads; repair before routing had met it with 30% in hand. A driver
# whose hold slack at FF would come within 4 ps of the hold margin stays.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}
proc mend_slews {} {
  global mode hold_margin
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set names [slew_violators]
    if {[llength $names] == 0} break
    set chosen {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[dict exists $chosen [$inst getName]] || [faster_master [[$inst getMaster] getName]] eq "NULL"} continue
        set output [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set hold_paths [find_timing_paths -path_delay min -through $output -scenes fast -group_path_count 1]
        if {[llength $hold_paths] > 0 && [get_property [lindex $hold_paths 0] slack] < $hold_margin + 4.0} continue
        dict set chosen [$inst getName] $inst
      }
    }
    if {[dict size $chosen] == 0} break
    dict for {name inst} $chosen {
      set master [faster_master [[$inst getMaster] getName]]
      puts "ECO $mode: $name [[$inst getMaster] getName] to [$master getName] (slew)"
      $inst swapMaster $master
      incr swaps
    }
    puts [format "ECO %s: slew round %d, %d pins over the limit, %d drivers swapped" $mode $round [llength $names] [dict size $chosen]]
  }
  set left [llength [slew_violators]]
  puts "ECO $mode: $left pins over the slew limit after the pass"
  return $swaps
}

# Hold pass
#
# The whole-block route moves hold at FF as it moves setup at SS, and no
# pass after it mends hold: in release 2.0's third pass it took func_w from
# 6.2 ps to 5.4 ps on three endpoints. A cell on a path under the aim moves
# one threshold voltage slower (SL to L, L to R), which keeps its footprint
# and pins, so the routing stands, and the swap nearest the path's start
# that leaves the setup slack at SS through every signal pin of the cell 15 ps
# above the setup aim serves the path; for a flop that counts the paths
# into it, since a slower flop needs more setup time too. The pass runs in
# func_w, whose setup binds; hold paths in func_n and shift are mostly the
# same flops and ports.
set hold_aim [expr {$hold_margin + 1.0}]
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc setup_room {inst} {
  set room 1e9
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {[llength $pin] == 0} continue
    foreach path [find_timing_paths -path_delay max -through $pin -scenes slow -group_path_count 1] {
      set room [expr {min($room, [get_property $path slack])}]
    }
  }
  return $room
}

# Port budgets at FF as sign-off sets them
#
# at_mean_arrival takes the register nearest the mean at every corner that
# is loaded. Sign-off loads one corner a session, so at FF it can take
# another register than this session did, and hold from an input port then
# reads worse there by the difference of the two registers' arrivals at FF.
# The clocks are measured as the mode's SDC saw them, so in shift the caller
# holds scan_en at 1 again while they are.
proc port_hold_offsets {} {
  global mode
  set offsets {}
  if {![array exists ::clock_arrival::chosen]} {
    return $offsets
  }
  foreach key [array names ::clock_arrival::chosen] {
    set reference $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure [lindex [split $key ,] 0]] clock pins means
    if {![dict exists $means fast]} {
      error "ECO $mode: no arrival of $clock at fast"
    }
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock fast]} continue
      set arrival [dict get $rising $clock fast]
      lappend ranked [list [expr {abs($arrival - [dict get $means fast])}] [get_full_name $pin] $arrival]
    }
    if {[llength $ranked] == 0} continue
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name arrival
    set own [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock fast]
    set offset [expr {max(0.0, ($own - $arrival) * 1e12)}]
    dict set offsets $clock [expr {max($offset, [dict exists $offsets $clock] ? [dict get $offsets $clock] : 0.0)}]
    puts [format "ECO %s: %s referred to %s here and to %s at FF alone, ports' hold %.1f ps worse there" \
      $mode $clock [get_full_name $reference] $name $offset]
  }
  return $offsets
}

# In shift the pass takes only paths from input ports and swaps no flop,
# because its setup guard then reads shift timing, not func_w's.
proc slow_down {} {
  global mode hold_aim setup_aim
  # A sign-off miss that this leaves out still shows there, so a failure
  # here only narrows the pass to the paths under the aim in this session.
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }
  if {[catch {port_hold_offsets} offsets]} {
    puts "ECO $mode: ports' budgets at FF alone not measured ($offsets)"
    set offsets {}
  }
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set reach [tcl::mathfunc::max 0.0 {*}[dict values $offsets]]
  set swaps 0
  for {set round 1} {$round <= 10} {incr round} {
    set found [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$hold_aim + $reach}] \
      -group_path_count 100 -endpoint_path_count 1]
    set paths {}
    foreach path $found {
      set start [lindex [[$path path] pins] end]
      set offset 0.0
      if {[$start is_top_level_port]} {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "" && $clock ne "NULL" && [dict exists $offsets [get_name $clock]]} {
          set offset [dict get $offsets [get_name $clock]]
        }
      } elseif {$mode eq "shift"} {
        continue
      }
      if {[get_property $path slack] - $offset < $hold_aim} {
        lappend paths $path
      }
    }
    if {[llength $paths] == 0} break
    # Each path's output pins, from the start on, before any other search
    # frees the paths (see the setup pass). A path lists its pins from the
    # endpoint back to the clock's port, or to the input port that starts
    # it.
    set path_outputs {}
    foreach path $paths {
      set outputs {}
      set pins [[$path path] pins]
      set start [get_full_name [lindex $pins end]]
      set end [get_full_name [lindex $pins 0]]
      puts [format "ECO %s: hold %.1f ps from %s to %s" $mode [get_property $path slack] $start $end]
      foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
          set outputs [linsert $outputs 0 $pin]
        }
      }
      lappend path_outputs $outputs
    }
    set chosen {}
    foreach outputs $path_outputs {
      foreach pin $outputs {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} continue
        set inst [$term getInst]
        if {[dict exists $chosen [$inst getName]]} break
        if {[slower_master [[$inst getMaster] getName]] eq "NULL"} continue
        if {$mode eq "shift" && [[$inst getMaster] isSequential]} continue
        if {[setup_room $inst] < $setup_aim + 15.0} continue
        dict set chosen [$inst getName] $inst
        break
      }
    }
    if {[dict size $chosen] == 0} break
    dict for {name inst} $chosen {
      set master [slower_master [[$inst getMaster] getName]]
      puts "ECO $mode: $name [[$inst getMaster] getName] to [$master getName] (hold)"
      $inst swapMaster $master
      incr swaps
    }
    puts [format "ECO %s: hold round %d, %d paths under %.1f ps, %d cells swapped, worst hold %.1f ps, worst setup %.1f ps" \
      $mode $round [llength $paths] $hold_aim [dict size $chosen] [worst_slack min fast] [worst_slack max slow]]
  }
  return $swaps
}

# Skew pass
#
# A setup miss that the setup pass leaves, on a flop whose own paths have
# room, is met by clocking that flop later: a chain of BUFx2 between its leaf
# net and its clock pin, shared by the flops of one leaf net. Each buffer is
# counted at 10 ps for the chain's length (three gave 31 ps at SS on the
# fifth pass) and at 20 ps against the setup
# slack of the paths that the flops launch and the hold slack at FF into
# their data pins, which must keep 5 ps and the hold aim. Hold into the scan
# input drops by the lift too, and the mend passes after it put delay
# buffers there.
set skew_step 10.0
proc skew_lifts {} {
  global setup_aim hold_aim skew_step
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_aim -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [list [get_property $path slack] [get_full_name [$pin instance]]]
  }
  set chains {}
  dict for {endpoint entry} $endpoints {
    lassign $entry slack inst
    set clock_pin [get_pins -quiet $inst/CLK]
    if {[llength $clock_pin] == 0} {
      puts [format "ECO %s: %s left at setup %.1f ps, not a flop" $::mode $endpoint $slack]
      continue
    }
    set count [expr {int(ceil(($setup_aim - $slack) / $skew_step))}]
    set lift [expr {$count * 20.0}]
    set launch 1e6
    foreach path [find_timing_paths -path_delay max -from $clock_pin -scenes slow -group_path_count 1] {
      set launch [expr {min($launch, [get_property $path slack])}]
    }
    set hold 1e6
    foreach pin [get_pins $inst/*] {
      if {[get_property $pin direction] ne "input" || [lindex [split [get_full_name $pin] /] end] in {CLK SE SI}} continue
      foreach path [find_timing_paths -path_delay min -to $pin -scenes fast -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
    if {$launch < $lift + 5.0 || $hold < $hold_aim + $lift} {
      puts [format "ECO %s: %s left at setup %.1f ps, launch %.1f ps and hold %.1f ps too small for %d BUFx2" \
        $::mode $endpoint $slack $launch $hold $count]
      continue
    }
    set leaf [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
    set entry [expr {[dict exists $chains $leaf] ? [dict get $chains $leaf] : [list 0 {}]}]
    lassign $entry most pins
    dict set chains $leaf [list [expr {max($most, $count)}] [linsert $pins end [get_full_name $clock_pin]]]
    puts [format "ECO %s: %s at setup %.1f ps, launch %.1f ps, hold %.1f ps, %d BUFx2 on its clock" \
      $::mode $endpoint $slack $launch $hold $count]
  }
  return $chains
}
proc skew_lift {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set serial 0
  dict for {leaf entry} $chains {
    lassign $entry count pins
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set loads [get_pins $pins]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads \
        -location $location -buffer_name eco_skew$serial -net_name eco_skew${serial}_net]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      set loads [get_pins [$buffer getName]/A]
      incr serial
    }
    puts "ECO $::mode: $count BUFx2 from $leaf to [llength $pins] clock pins"
  }
}

set hold_before [report_mode before]
if {$pass eq "clock"} {
  set lifts {}
  if {$mode eq "func_w"} {
    set lifts [clock_lifts]
  }
  set needed [expr {[llength $lifts] > 0}]
} elseif {$pass eq "mend"} {
  set needed [expr {$hold_before < $mend_margin}]
} elseif {$pass eq "setup"} {
  set needed [expr {$setup_worst < $setup_aim}]
} elseif {$pass eq "slew"} {
  set needed [expr {[llength [slew_violators]] > 0}]
} elseif {$pass eq "hold"} {
  # port paths can be under the aim at sign-off and not here (slow_down)
  set needed 1
} elseif {$pass eq "skew"} {
  set chains [skew_lifts]
  set needed [expr {[dict size $chains] > 0}]
} elseif {$pass eq "reroute"} {
  set needed 1
} else {
  set needed [expr {$repair && $hold_before < $hold_margin}]
}
if {!$needed} {
  if {$repair} {
    puts "ECO $mode: nothing to change in pass $pass, database unchanged"
  }
  file delete $stem.spef
  # A timing miss left here is sign-off's to judge and report; the stage
  # fails only on an error or a routing violation, so the flow still
  # reaches the database that sign-off reads.
  if {$hold_before < 0 || $setup_worst < 0} {
    puts [format "ECO %s: misses left after the ECO (hold %.1f ps, setup %.1f ps)" $mode $hold_before $setup_worst]
  }
  finish 0
}

# Slew pass: Vt swaps of the drivers
if {$pass eq "slew"} {
  if {[mend_slews] == 0} {
    error "ECO $mode: pins over the slew limit and no driver to swap"
  }
  write_db $database
  set hold_after [report_mode after]
  file delete $stem.spef
  finish 0
}

# Hold pass: Vt swaps
if {$pass eq "hold"} {
  if {[slow_down] == 0} {
    puts [format "ECO %s: hold %.1f ps, no cell to swap on the paths under the aim, database unchanged" $mode $hold_before]
    file delete $stem.spef
    finish 0
  }
  write_db $database
  set hold_after [report_mode after]
  if {$hold_after < 0 || $setup_worst < 0} {
    puts [format "ECO %s: misses left after the ECO (hold %.1f ps, setup %.1f ps)" $mode $hold_after $setup_worst]
  }
  file delete $stem.spef
  finish 0
}

# Setup pass: Vt swaps
if {$pass eq "setup"} {
  set swaps [speed_up]
  if {$swaps == 0} {
    error "ECO $mode: setup [format %.1f $setup_worst] ps under the aim and no cell to swap"
  }
  write_db $database
  set hold_after [report_mode after]
  if {$hold_after < 0 || $setup_worst < 0} {
    puts [format "ECO %s: misses left after the ECO (hold %.1f ps, setup %.1f ps)" $mode $hold_after $setup_worst]
  }
  file delete $stem.spef
  finish 0
}

# Repair round
#
# A session repairs once. The new nets are timed on estimates during the
# repair and extracted after the route, where a few endpoints can come out
# under the margin again, so the flow runs the repair pass of every mode
# twice. The report pass judges the result.
remove_fillers
set failures 0
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Mend: one delay buffer in front of each endpoint that the repair left
# under the mend margin on the extracted database. repair_timing judges its
# own changes on estimated wires, on which such an endpoint already reads
# above the margin, so it adds nothing there (a trial on the first pass:
# -0.8 ps extracted, +6.1 ps estimated, no buffer). An endpoint gets the
# buffer only where setup at SS keeps 40 ps after it.
proc mend_holds {} {
  global mend_margin
  # Endpoints first, since a path found before an insertion is stale after
  # it (reading one crashed the timer in a trial)
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $mend_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $endpoints $name]} {
        dict set endpoints $name [list [get_property $path slack] $corner]
      }
    }
  }
  dict for {name entry} $endpoints {
    set setup_paths [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow -group_path_count 1]
    set setup [expr {[llength $setup_paths] > 0 ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
    dict set endpoints $name [linsert $entry end $setup]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set serial 0
  dict for {name entry} $endpoints {
    lassign $entry slack corner setup
    if {$setup < 40.0} {
      puts [format "ECO %s: %s left at hold %.1f ps, setup %.1f ps too small for a buffer" $::mode $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_${::mode}_hold$serial -net_name eco_${::mode}_hold${serial}_net
    incr serial
    puts [format "ECO %s: delay buffer at %s (hold %.1f ps at %s)" $::mode $name $slack $corner]
  }
}

global_route -start_incremental
if {$pass eq "mend"} {
  mend_holds
} elseif {$pass eq "clock"} {
  clock_lift $lifts
} elseif {$pass eq "skew"} {
  skew_lift $chains
} elseif {$pass eq "reroute"} {
  unwire [dict values $check_nets]
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}

# Legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires and are
# routed again.
set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
unwire [dict values $touched]

# Signal nets with wires on M1 or M2 over a new or changed cell lose their
# wires too, so that the router can move them off the cell's pins, and get
# new guides from the global route below. Their shapes are read as special
# wires for the test and dropped again. This took only nets of up to 8 pins
# at first, to keep nets that span the block out of the router's grid, but
# a held 39-pin net's M2 wire then shorted with a hold buffer's net by the
# south pins in two runs, which the router could not mend; the route's
# memory stayed under 15 GB.
set footprint_tiles {}
foreach inst $changed {
  set box [$inst getBBox]
  set footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $tile_size}]} {$x <= [$box xMax] / $tile_size} {incr x} {
    for {set y [expr {[$box yMin] / $tile_size}]} {$y <= [$box yMax] / $tile_size} {incr y} {
      dict lappend footprint_tiles $x,$y $footprint
    }
  }
}
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} continue
  wire_to_special $net
  set over [over_footprint $net]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {$over} {
    unwire [list $net]
    incr free_nets
  }
}

# A net that the repair changed and then restored has lost its wire and
# guides as well, so every net without a wire joins the global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    grt::add_net_to_route $net
  }
}
set added_masters {}
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
puts "ECO $mode: [llength $added] cells added ($added_masters),\
  [expr {[llength $changed] - [llength $added]}] resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0} {
    error "ECO $mode: [$net getName] has no route guides after global routing"
  }
}

# Every other net with wires is held for the detailed route, except in the
# reroute pass. The router judges corner and end-of-line spacing only from
# the shapes of the nets that it routes, not from a held net's special
# wires: in a test of its check on the sixth pass's sign-off database, a
# corner spacing between two nets was found with either net routed and
# both routed, and not with the other net held. Rerouted beside held
# neighbours, the seven nets of five corner spacings gave fourteen markers;
# with the 3,252 nets that come near them left unheld, the router rerouted
# all of those and sign-off found 41 corner spacings along them. In the
# reroute pass no net is held, so the router reads every net as routed
# and changes only what its own check needs: on the sixth pass's ECO
# database it changed the seven nets and three more (two of them clock
# nets) in 25 minutes at 35.7 GB of memory, with timing at 0.1 ps the same,
# and the find pass on the result found no marker.
foreach net [$block getNets] {
  if {$pass eq "reroute"} break
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  wire_to_special $net
  hold $net
}
puts "ECO $mode: [dict size $held] nets held, $free_nets nets over changed cells routed afresh"
if {$pass eq "reroute"} {
  set shapes_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set shapes_before [$net getName] [wire_shapes $net]
    }
  }
}
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "ECO $mode: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

# Detailed route
#
# The router can stop with DRT-1231 (a pin without an access point) on
# nets that the repair did not touch. Those nets are released, lose their
# wires and are routed again inside guides drawn from them, and the route
# runs again. A net released after it was held gave DRT-0218 (guide not
# connected) in a trial, so this path can still stop.
set drc_report $::env(REPORTS_DIR)/eco_${mode}_$::env(ECO_PASS)_drc.rpt

# Signal nets named in the router's violation report
proc violation_nets {report} {
  global block
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return $nets
}

# A route that ends with violations (a short against a held net in the
# first clean run of this stage) goes again with the nets of its
# violations free: a held one gets its own global-route guides back and
# loses its wires, one routed here loses its wires, and every other net
# that has wires now is held.
proc route_again {nets} {
  global held touched pass
  dict for {name net} $nets {
    if {[dict exists $held $name]} {
      release $net
    }
    unwire [list $net]
    dict set touched $name $net
  }
  if {$pass eq "reroute"} return
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    wire_to_special $net
    hold $net
  }
}

set attempt 1
while {1} {
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$stopped} {
    set blocked [held_nets_in $route_log *DRT-1231*]
    if {$attempt == 3 || [dict size $blocked] == 0} {
      error "ECO $mode: detailed route stopped ($message) in attempt $attempt"
    }
    puts "ECO $mode: route stopped with DRT-1231, [dict size $blocked] held nets routed again: [dict keys $blocked]"
    dict for {name net} $blocked {
      release $net 1
      unwire [list $net]
      dict set touched $name $net
    }
  } else {
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0 || $attempt == 3} break
    set nets [violation_nets $drc_report]
    if {[dict size $nets] == 0} break
    puts "ECO $mode: $violations routing violations in attempt $attempt, nets routed again: [dict keys $nets]"
    route_again $nets
  }
  incr attempt
}
set violations [drt::detailed_route_num_drvs]
puts "ECO $mode: $violations routing violations after the route"
dict for {name entry} $held {
  release [$block findNet $name]
}
# The reroute pass lists every net whose wires the route changed
if {$pass eq "reroute"} {
  set changed_nets 0
  dict for {name shapes} $shapes_before {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {[wire_shapes $net] ne $shapes} {
      dict set touched $name $net
      incr changed_nets
    }
  }
  puts "ECO $mode: the route changed the wires of $changed_nets nets beside the [dict size $check_nets] rerouted"
}
# The nets that this pass routed, for the find pass (ECO_ROUTE_CHECK at 1)
if {([info exists ::env(ECO_ROUTE_CHECK)] && $::env(ECO_ROUTE_CHECK)) || $pass eq "reroute"} {
  set stream [open $rerouted_list a]
  foreach name [dict keys $touched] {
    puts $stream $name
  }
  close $stream
}
if {![design_is_routed -verbose]} {
  error "ECO $mode: the design has unrouted nets"
}

# Fill and supplies, the database saved, and timing on it
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $database
extract $stem.spef
report_mode after
if {$violations > 0} {
  incr failures
}
file delete $stem.spef

finish $failures
