# Cut the clock switches out of the block netlist for gate-level simulation

set netlist $::env(CLOCK_SWITCH_NETLIST)
set out_dir $::env(CLOCK_SWITCH_OUT)
set mutant $::env(CLOCK_SWITCH_MUTANT)
file mkdir $out_dir

proc fail {message} {
  puts "clock-switch-sim: $message"
  exit 1
}

# Libraries of the corner, as the flow lists them
set corner $::env(CLOCK_SWITCH_CORNER)
set libraries $::env(CLOCK_SWITCH_LIBERTY)
if {[llength $libraries] == 0} {
  fail "no libraries for corner $corner"
}
foreach library $libraries {
  read_liberty $library
}

read_verilog $netlist
link_design $::env(CLOCK_SWITCH_TOP)

if {$mutant ni {"" bypass async_clear}} {
  fail "unknown variant $mutant"
}

proc cell_pins {cell direction} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    fail "pin [get_full_name $pin] is not connected"
  }
  return $net
}

proc net_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]]
}

# The switch's own cells keep the instance name as a prefix after
# flattening. The logic in front of them and any buffers that the flow
# inserts do not, so they are found by tracing back from the switch's
# inputs to block ports or to the register that holds the select.
proc trace_inputs {instance port_roles} {
  upvar cells cells boundary boundary select select
  set work {}
  foreach cell [get_cells -quiet $instance.*] {
    dict set cells [get_full_name $cell] switch
    lappend work {*}[cell_pins $cell input]
  }
  if {[dict size $cells] == 0} {
    fail "no cells named $instance.* in the netlist"
  }
  set seen {}
  while {[llength $work] > 0} {
    set work [lassign $work pin]
    set net [pin_net $pin]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1

    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      set port [get_full_name [lindex $ports 0]]
      if {![dict exists $port_roles $port]} {
        fail "$instance reaches block port $port, which it has no input for"
      }
      dict set boundary $net_name [dict get $port_roles $port]
      continue
    }

    set drivers [net_pins $net output]
    if {[llength $drivers] != 1} {
      fail "net $net_name in front of $instance has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set cell_name [get_full_name $cell]
    if {[dict exists $cells $cell_name]} {
      continue
    }
    if {[is_register $cell]} {
      if {$select ne "" && $select ne $cell_name} {
        fail "$instance is driven by two registers, $select and $cell_name"
      }
      set select $cell_name
      dict set cells $cell_name select
      continue
    }
    dict set cells $cell_name logic
    lappend work {*}[cell_pins $cell input]
  }
}

# The status output is found the other way, from the switch's own state
# through buffers and inverters to the first flop of its synchronizer.
# That flop stores its D input unchanged, so the net at D carries
# sel_b_active in true polarity.
proc trace_status {instance clock_net} {
  upvar cells cells

  # Cells that depend on the switch's state
  set state_cells {}
  dict for {cell_name role} $cells {
    if {$role eq "switch"} {
      dict set state_cells $cell_name 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    dict for {cell_name role} $cells {
      if {$role ne "logic" || [dict exists $state_cells $cell_name]} {
        continue
      }
      foreach pin [cell_pins [get_cells $cell_name] input] {
        set driver [lindex [net_pins [pin_net $pin] output] 0]
        if {$driver ne "" && [dict exists $state_cells [get_full_name [get_cells -of_objects $driver]]]} {
          dict set state_cells $cell_name 1
          set grown 1
          break
        }
      }
    }
  }

  set state_nets {}
  foreach cell_name [dict keys $state_cells] {
    foreach pin [cell_pins [get_cells $cell_name] output] {
      set net_name [get_full_name [pin_net $pin]]
      if {$net_name ne $clock_net} {
        lappend state_nets $net_name
      }
    }
  }
  set status {}
  set seen {}
  while {[llength $state_nets] > 0} {
    set state_nets [lassign $state_nets net_name]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [net_pins [get_nets $net_name] input] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $cells $cell_name]} {
        continue
      }
      set inputs [cell_pins $cell input]
      if {[is_register $cell]} {
        if {[get_property $pin name] ne "D"} {
          fail "$net_name of $instance reaches pin [get_full_name $pin]"
        }
        dict set status $net_name 1
      } elseif {[llength $inputs] == 1} {
        dict set cells $cell_name status
        foreach output [cell_pins $cell output] {
          lappend state_nets [get_full_name [pin_net $output]]
        }
      } else {
        fail "$net_name of $instance reaches logic at [get_full_name $pin]"
      }
    }
  }
  if {[dict size $status] > 1} {
    fail "$instance has [dict size $status] status nets: [dict keys $status]"
  }
  return [dict keys $status]
}

proc legal_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# Block ports at each switch, by the switch's own port names
set switch_ports {
  u_core_switch {core_w clk_a core_n clk_b scan_clk clk_scan scan_mode scan_mode rst_n arst_n}
  u_smp_switch  {smp_w clk_a smp_n clk_b scan_clk clk_scan scan_mode scan_mode rst_n arst_n}
  u_ahb_switch  {hclk clk_a scan_clk clk_scan scan_mode scan_mode hresetn arst_n}
}
set select_ports {D sel_d CLK sel_clk SE sel_se SI sel_si}
set module_ports {clk_a clk_b clk_scan scan_mode arst_n sel_d sel_clk sel_se sel_si clk_out sel_b_active}

set written {}
dict for {instance port_roles} $switch_ports {
  set cells {}
  set boundary {}
  set select ""
  trace_inputs $instance $port_roles

  set output_cell [get_cells -quiet $instance.u_out]
  if {$output_cell eq ""} {
    fail "$instance has no output cell $instance.u_out"
  }
  set clock_net [get_full_name [pin_net [lindex [cell_pins $output_cell output] 0]]]
  set status_nets [trace_status $instance $clock_net]

  if {$mutant ne "" && $select eq ""} {
    continue
  }

  # Net names in the cut-out module
  set names [dict merge $boundary [list $clock_net clk_out]]
  foreach net_name $status_nets {
    dict set names $net_name sel_b_active
  }
  set wires {}
  dict for {cell_name role} $cells {
    foreach pin [get_pins -of_objects [get_cells $cell_name]] {
      set direction [get_property $pin direction]
      if {$direction ne "input" && $direction ne "output"} {
        continue
      }
      if {$role eq "select" && $direction eq "input"} {
        continue
      }
      set net_name [get_full_name [pin_net $pin]]
      if {![dict exists $names $net_name]} {
        set wire n_[legal_name $net_name]
        dict set names $net_name $wire
        lappend wires $wire
      }
    }
  }

  set module clock_switch_$instance
  set file_name $out_dir/$module.v
  set stream [open $file_name w]
  puts $stream "// $instance cut out of [file tail $netlist]"
  puts $stream "module $module ([join $module_ports {, }]);"
  puts $stream "  input [join [lrange $module_ports 0 8] {, }];"
  puts $stream "  output clk_out, sel_b_active;"
  foreach wire $wires {
    puts $stream "  wire $wire;"
  }
  if {$mutant eq "bypass"} {
    puts $stream "  wire bypass_select_true, bypass_enable_a, bypass_enable_b;"
  } elseif {$mutant eq "async_clear"} {
    puts $stream "  wire async_clear_enable_b;"
  }
  puts $stream ""

  dict for {cell_name role} $cells {
    set cell [get_cells $cell_name]
    set connections {}
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction ne "input" && $direction ne "output"} {
        continue
      }
      set pin_name [get_property $pin name]
      if {$role eq "select" && $direction eq "input"} {
        if {![dict exists $select_ports $pin_name]} {
          fail "select register $cell_name has an input $pin_name"
        }
        set net [dict get $select_ports $pin_name]
      } else {
        set net [dict get $names [get_full_name [pin_net $pin]]]
      }

      # Bad variant: each gate enable follows the select directly, still
      # off in scan mode, with no synchronizer and no interlock between
      # the two sides.
      if {$mutant eq "bypass" && $pin_name eq "ENA"} {
        if {$cell_name eq "$instance.u_gate_a"} {
          set net bypass_enable_a
        } elseif {$cell_name eq "$instance.u_gate_b"} {
          set net bypass_enable_b
        }
      }

      # Bad variant: arst_n also clears the b gate's enable directly, so
      # that enable falls at any phase of clk_b.
      if {$mutant eq "async_clear" && $pin_name eq "ENA" && $cell_name eq "$instance.u_gate_b"} {
        set enable_b $net
        set net async_clear_enable_b
      }
      lappend connections ".$pin_name\($net\)"
    }
    puts $stream "  [get_property $cell ref_name] [legal_name $cell_name] ([join $connections {, }]);"
  }
  if {$mutant eq "bypass"} {
    set select_inverted [dict get $names [get_full_name [pin_net [lindex [cell_pins [get_cells $select] output] 0]]]]
    puts $stream "  INVx1_ASAP7_75t_R bypass_select (.A($select_inverted), .Y(bypass_select_true));"
    puts $stream "  NOR2x1_ASAP7_75t_R bypass_gate_a (.A(bypass_select_true), .B(scan_mode), .Y(bypass_enable_a));"
    puts $stream "  NOR2x1_ASAP7_75t_R bypass_gate_b (.A($select_inverted), .B(scan_mode), .Y(bypass_enable_b));"
  } elseif {$mutant eq "async_clear"} {
    if {![info exists enable_b]} {
      fail "$instance has no cell $instance.u_gate_b"
    }
    puts $stream "  AND2x2_ASAP7_75t_R async_clear_gate_b (.A($enable_b), .B(arst_n), .Y(async_clear_enable_b));"
    unset enable_b
  }
  puts $stream "endmodule"
  close $stream

  # Flops for the power-up state of the testbench
  set stream [open $out_dir/$module.registers.svh w]
  puts $stream "// Flops of $module"
  dict for {cell_name role} $cells {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells $cell_name] ref_name]]} {
      puts $stream "`CLOCK_SWITCH_REGISTER([legal_name $cell_name])"
    }
  }
  close $stream

  set counts {}
  dict for {cell_name role} $cells {
    dict incr counts $role
  }
  puts "$instance: [dict size $cells] cells ($counts), inputs [lsort -unique [dict values $boundary]],\
        status [expr {[llength $status_nets] ? {sel_b_active} : {none}}], select register [expr {$select eq {} ? {none} : $select}]"
  lappend written $instance
}

# Delays at the corner from the libraries, without wires. The cell models
# carry zero delays of their own. OpenSTA leaves preset and clear arcs out
# unless told otherwise and then writes them as zero, which would make the
# switch's asynchronous clears instant in the simulation.
set sta_preset_clear_arcs_enabled 1
foreach instance $written {
  set module clock_switch_$instance
  read_verilog $out_dir/$module.v
  link_design $module
  set_input_transition 20 [all_inputs]
  set_load 5 [all_outputs]
  write_sdf -divider . -digits 3 -include_typ -no_timestamp $out_dir/$module.full.sdf

  # Clear and preset arcs of the set/reset flops, none of them zero
  set stream [open $out_dir/$module.v]
  set flops [regexp -all -line -inline {^\s+DFFASRHQN\S+ (\S+) \(} [read $stream]]
  close $stream
  set stream [open $out_dir/$module.full.sdf]
  set cell_type ""
  set arcs {}
  while {[gets $stream line] >= 0} {
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
      continue
    }
    if {[regexp {\(INSTANCE ([^)]+)\)} $line -> cell]} {
      continue
    }
    if {![string match DFFASRHQN* $cell_type] || ![regexp {\(IOPATH (RESETN|SETN) QN (.*)\)} $line -> pin values]} {
      continue
    }
    foreach number [regexp -all -inline {[-0-9.]+} $values] {
      if {$number <= 0} {
        close $stream
        fail "$module.full.sdf has a zero arc $pin to QN at $cell: $values"
      }
    }
    dict lappend arcs $cell $pin
  }
  close $stream
  set arc_count 0
  foreach {match flop} $flops {
    foreach pin {RESETN SETN} {
      if {![dict exists $arcs $flop] || $pin ni [dict get $arcs $flop]} {
        fail "$module.full.sdf has no arc $pin to QN at $flop"
      }
    }
    incr arc_count [llength [dict get $arcs $flop]]
  }
  puts "$instance: [expr {[llength $flops] / 2}] set/reset flops with $arc_count clear and preset arcs, none zero"
}

# The simulation copies use the RVT models for every Vt and one module
# name. Icarus reads only plain IOPATH entries, and it takes SDF values in
# the time unit of the cell models (1 ns) whatever the TIMESCALE says, so
# the library values are converted here. The setup and hold of each ICG's
# ENA against its rising CLK go to the testbench's window monitor.
proc sim_cell_type {name} {
  return [regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R]
}

foreach instance $written {
  set module clock_switch_$instance

  set stream [open $out_dir/$module.v]
  set text [read $stream]
  close $stream
  set text [regsub -all -line {^(\s+\S+)_ASAP7_75t_(L|SL) } $text {\1_ASAP7_75t_R }]
  set text [regsub {module \S+ } $text {module clock_switch_netlist }]
  set stream [open $out_dir/$module.sim.v w]
  puts -nonewline $stream $text
  close $stream

  # Pins held by a tie cell never switch, and Icarus cannot match an arc
  # from one where the cell model's paths depend on another held pin (SETN
  # of a_wait[0], whose D is tied high too), so their arcs are left out.
  set tie_nets {}
  foreach {match net} [regexp -all -inline {TIE(?:HI|LO)x\S+ \S+ \(\.[HL]\((\S+)\)\)} $text] {
    dict set tie_nets $net 1
  }
  set tied {}
  foreach {match cell pins} [regexp -all -line -inline {^\s+\S+ (\S+) \((.*)\);$} $text] {
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
      if {[dict exists $tie_nets $net]} {
        dict set tied $cell $pin 1
      }
    }
  }
  set tied_arcs 0

  set input [open $out_dir/$module.full.sdf]
  set cells {}
  set arc_count 0
  set unit ""
  while {[gets $input line] >= 0} {
    if {[regexp {\(TIMESCALE ([0-9.]+) *(ps|ns)\)} $line -> scale scale_unit]} {
      set unit [expr {$scale * ($scale_unit eq "ns" ? 1000.0 : 1.0)}]
      continue
    }
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
      continue
    }
    if {[regexp {\(INSTANCE ([^)]+)\)} $line -> cell]} {
      dict set cells $cell type [sim_cell_type $cell_type]
      dict set cells $cell paths {}
      continue
    }

    # Conditional checks and arcs repeat an unconditional one, so they are
    # left out. The window takes the widest of the three values.
    if {[regexp {^\s*\((SETUP|HOLD) \((posedge|negedge) ENA\) \(posedge CLK\) \(([-0-9.:]+)\)\)} $line -> check edge triple]} {
      if {$unit eq ""} {
        fail "$module.full.sdf has no TIMESCALE ahead of its checks"
      }
      set values {}
      foreach number [split $triple :] {
        lappend values [expr {$number * $unit}]
      }
      dict set cells $cell window $check$edge [tcl::mathfunc::max {*}$values]
      continue
    }
    if {[regexp {^\s*\(COND} $line]} {
      gets $input line
      continue
    }
    if {![regexp {^\s*\(IOPATH (\S+) (\S+) (.*)\)$} $line -> from to values] || [string match *()* $values]} {
      continue
    }
    if {$unit eq ""} {
      fail "$module.full.sdf has no TIMESCALE ahead of its delays"
    }
    if {[dict exists $tied $cell $from]} {
      incr tied_arcs
      continue
    }
    set converted {}
    foreach triple [regexp -all -inline {\([-0-9.:]+\)} $values] {
      set numbers {}
      foreach number [split [string trim $triple ()] :] {
        lappend numbers [format %.6f [expr {$number * $unit / 1000.0}]]
      }
      lappend converted ([join $numbers :])
    }
    dict with cells $cell {
      lappend paths "(IOPATH $from $to [join $converted])"
    }
    incr arc_count
  }
  close $input

  set output [open $out_dir/$module.sdf w]
  puts $output "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"clock_switch_netlist\")\n (DIVIDER .)\n (TIMESCALE 1ns)"
  dict for {cell entry} $cells {
    if {[llength [dict get $entry paths]] == 0} {
      continue
    }
    puts $output " (CELL\n  (CELLTYPE \"[dict get $entry type]\")\n  (INSTANCE $cell)\n  (DELAY\n   (ABSOLUTE"
    foreach path [dict get $entry paths] {
      puts $output "    $path"
    }
    puts $output "   )\n  )\n )"
  }
  puts $output ")"
  close $output

  # ENA windows of the clock gates, in ps
  set stream [open $out_dir/$module.gates.svh w]
  puts $stream "// Clock gates of $module at $corner: side, setup of rising and falling ENA, then hold"
  set index 0
  dict for {cell entry} $cells {
    if {![string match ICG* [dict get $entry type]]} {
      continue
    }
    set window {}
    foreach check {SETUPposedge SETUPnegedge HOLDposedge HOLDnegedge} {
      if {![dict exists $entry window $check]} {
        fail "$cell of $module has no $check check of ENA in the SDF"
      }
      lappend window [format %.3f [dict get $entry window $check]]
    }
    set side NONE
    if {[string match *_u_gate_a $cell]} {
      set side CLOCK_A
    } elseif {[string match *_u_gate_b $cell]} {
      set side CLOCK_B
    }
    puts $stream "`CLOCK_SWITCH_GATE($index, $cell, \"$cell\", $side, [join $window {, }])"
    incr index
  }
  close $stream
  set gate_count [llength [regexp -all -line -inline {^\s+ICG\S+ \S+ \(} $text]]
  if {$index == 0 || $index != $gate_count} {
    fail "$module has $gate_count clock gates, $index of them with ENA checks in the SDF"
  }
  puts "$instance: $arc_count delay arcs, $tied_arcs from pins held by a tie cell left out"
}
