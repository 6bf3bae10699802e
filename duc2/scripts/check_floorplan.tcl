# Floorplan and scan targets of release 2.0's placed block and its flow's
# settings

set results $::env(FLOW_RESULTS)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
source scripts/check_common.tcl
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Outline and starting utilization, from the floorplan before placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set start [utilization [[$floorplan_db getChip] getBlock]]
puts [format "starting utilization %.1f%%" [expr {100 * $start}]]
if {abs($start - 0.52) > 0.015} {
  fail [format "starting utilization is %.1f%%, the plan is 52%%" [expr {100 * $start}]]
}

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f by %.2f um, aspect %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
if {$aspect < 1.2 || $aspect > 1.5} {
  fail [format "core aspect %.2f is outside 1.2 to 1.5 with the long side south" $aspect]
}
set placed_utilization [utilization $block]
puts [format "placed utilization %.1f%%" [expr {100 * $placed_utilization}]]
if {$placed_utilization > 0.65} {
  fail [format "placed utilization %.1f%% is above 65%%" [expr {100 * $placed_utilization}]]
}

# Macro row: west to east, upright against the north core edge, pins facing
# the shared channels with the clock end to the south, or the read data end
# for the macros turned that way, the halves in the corners and the staging
# macro closing the west half
set row {
  u_obuf0_0 east  u_obuf0_1 west  u_obuf0_2 east  u_tbuf0 west  u_tbuf1 east  u_stage west
  u_tbuf2   west  u_tbuf3   east  u_obuf1_0 west  u_obuf1_1 east  u_obuf1_2 west
}
set channel_width 12.0
# turned with their read data pins to the band, not mirrored
set read_south {u_tbuf0 u_stage u_tbuf2}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
if {[llength $macros] != [llength $row] / 2} {
  fail "[llength $macros] macros, the row has [expr {[llength $row] / 2}]"
}
set channels {}
set previous ""
foreach inst $macros {prefix facing} $row {
  if {$inst eq ""} {
    break
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![string match "$prefix.*" $name]} {
    fail "$name stands where the row has $prefix"
  }
  if {$prefix in $read_south} {
    set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  } else {
    set orientation [expr {$facing eq "east" ? "R180" : "MX"}]
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], its pins face $facing with the planned end to the band only as $orientation"
  }
  # Flush with the north core edge, less the part of one M4 pitch that puts
  # the macro pins on their tracks (of two for a macro not mirrored)
  set m4_grid [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set m4_step [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]
  set drop [expr {$prefix in $read_south ? 2 * $m4_step : $m4_step}]
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $drop} {
    fail "$name is not flush with the north core edge"
  }
  if {$previous ne ""} {
    lassign $previous previous_box previous_facing
    set gap [expr {([$box xMin] - [$previous_box xMax]) / double($dbu)}]
    if {$prefix eq "u_tbuf2"} {
      puts [format "centre gap %.2f um" $gap]
    } elseif {$previous_facing eq "east" && $facing eq "west"} {
      if {abs($gap - $channel_width) > 0.5} {
        fail [format "channel west of %s is %.2f um, planned %.1f" $name $gap $channel_width]
      }
      lappend channels [list [$previous_box xMax] [$previous_box yMin] [$box xMin] [$box yMax]]
    } elseif {$gap > 0.1} {
      fail [format "%s stands %.2f um from the macro it backs onto" $name $gap]
    }
  }
  set previous [list $box $facing]
}
if {[llength $macros] == [llength $row] / 2} {
  if {[[[lindex $macros 0] getBBox] xMin] - [$core xMin] > 0.1 * $dbu || [$core xMax] - [[[lindex $macros end] getBBox] xMax] > 0.1 * $dbu} {
    fail "the macro row does not reach both core corners"
  }
}

# Keep-outs: a placement blockage over each pin channel, and no logic in it
# beyond buffers and taps, except at its mouth: the lowest 10 um, beside the
# macros' clock, address and control pins, where the legalizer may push a
# cell of the interface logic
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "no blockage over the channel at x %.1f um" [expr {$x0 / double($dbu)}]]
  }
}
set mouth [expr {10 * $dbu}]
set intruders 0
set at_mouths 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      if {$y < $y0 + $mouth} {
        incr at_mouths
      } else {
        incr intruders
      }
    }
  }
}
puts "$at_mouths logic cells at the channel mouths"
if {$intruders} {
  fail "$intruders logic cells placed in the macro channels above their mouths"
}

# Pins: sides, layers and order, north pins in the centre gap and west pins
# below the macro row
set band_top [expr {[llength $macros] ? [[[lindex $macros 0] getBBox] yMin] : [$core yMax]}]
set gap_lx [expr {[llength $macros] == 11 ? [[[lindex $macros 5] getBBox] xMax] : [$core xMin]}]
set gap_ux [expr {[llength $macros] == 11 ? [[[lindex $macros 6] getBBox] xMin] : [$core xMax]}]
foreach message [concat {*}[pin_misses $block $gap_lx $gap_ux $band_top]] {
  fail $message
}

# Routing layers: signals on M2 to M7 by the flow's settings, supply pins on M7
set config [open duc2/flow/config.mk]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp "export $variable +=? *(\\S+)" $settings -> value] || $value ne $layer} {
    fail "$variable is not $layer in duc2/flow/config.mk"
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M7"} {
    fail "$net_name pins are on [lsort -unique $layers], the plan has M7 alone"
  }
}

# Clock root of each scan flop: forward from the output gate of each switch
# through buffers, inverters and clock gates
set root_of_flop {}
set visited {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_\w+_switch)\.u_out$} [$inst getName] -> switch]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        if {[dict exists $root_of_flop [$load getName]]} {
          fail "[$load getName] is clocked from [dict get $root_of_flop [$load getName]] and $switch"
        }
        dict set root_of_flop [$load getName] $switch
      } elseif {([string match ICG* $master] && $pin eq "CLK") || [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Scan: follow each chain from scan_in[i] through buffers to the scan inputs
# of the next flop, until scan_out[i]
proc scan_sinks {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $sinks $ports]
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![regexp {stage0|^u_\w+_switch\.|^u_\w+_reset\.} [$inst getName]]} {
    fail "[$inst getName] is a plain flop outside the synchronizers and switches"
  }
}
set chained 0
set seen {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set roots {}
  set length 0
  while {1} {
    lassign [scan_sinks $net] sinks ports
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      fail "chain $chain forks at [[lindex $sinks 0] getName]"
      break
    }
    set flop [lindex $sinks 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain runs into [$flop getName] a second time"
      break
    }
    dict set seen [$flop getName] $chain
    if {[dict exists $root_of_flop [$flop getName]]} {
      lappend roots [dict get $root_of_flop [$flop getName]]
    } else {
      lappend roots ""
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1 || $roots eq ""} {
    fail "chain $chain spans the clock roots {$roots}"
  }
  puts "chain $chain: $length flops on $roots"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained flops in the chains, $scan_flops scan flops placed"
}

if {$failures} {
  puts "floorplan and scan check: $failures failures"
  exit 1
}
puts "floorplan and scan check passed"
