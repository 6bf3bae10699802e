# Placement regions for global placement: each antenna's accumulator under
# its own output macros, and the keep-outs of the floorplan
#
# The accumulator of an antenna reads and writes only its three output
# macros, whose clock, address and data-in pins face the logic band. Its
# region is a strip along the band's top under those macros, sized for its
# cells at about half density. Members are the accumulator's flops by name
# and the logic whose every load is a member (the exclusive fan-in cones),
# found through the netlist, because flat synthesis leaves the unit name on
# flops only.
#
# Global placement adds the area of every placement blockage to the fixed
# area of each region, wherever the blockage lies, so with the floorplan's
# channel and corridor blockages a region has less than no free area and
# placement diverges (GPL-0307 in release 1.0, GPL-0305 here). The keep-outs
# are therefore regions themselves while global placement runs, each with a
# tap cell as its only member, since a region without members stops it
# (GPL-0304). duc2/flow/place_global.tcl turns them back into blockages
# and takes every region away again.

source duc2/flow/setup.tcl

# Each strip ends where the rows end, at the halo under the macros, and
# keeps 5 um from the core edge for the port buffers of the west pins.
set region_top $rows_top
set region_bottom [expr {$region_top - 24.0}]
set region_boxes [dict create \
  accumulator0 [list [expr {$core_lx + 5.0}] $region_bottom [expr {[dict get $macro_x u_obuf0_2] + $macro_width}] $region_top] \
  accumulator1 [list [dict get $macro_x u_obuf1_0] $region_bottom [expr {$core_ux - 5.0}] $region_top]]

# Flops of each antenna's accumulator
set members {0 {} 1 {}}
set member_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_accum([01])\.} [$inst getName] -> antenna]} {
    dict lappend members $antenna $inst
    dict set member_of $inst $antenna
  }
}

# Exclusive fan-in cones: a combinational cell joins an antenna when every
# input pin that its outputs drive belongs to that antenna's members
set flop_count [dict size $member_of]
set pending [dict keys $member_of]
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set antenna [dict get $member_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set candidate [$driver getInst]
        set candidate_master [$candidate getMaster]
        if {[dict exists $member_of $candidate] || [$candidate_master isSequential]
            || [$candidate_master getType] ne "CORE" || [$candidate_master isBlock]} continue
        set exclusive 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set exclusive 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && !([dict exists $member_of [$load getInst]]
                && [dict get $member_of [$load getInst]] == $antenna)} {
              set exclusive 0
            }
          }
        }
        if {$exclusive} {
          dict set member_of $candidate $antenna
          dict lappend members $antenna $candidate
          lappend next $candidate
        }
      }
    }
  }
  set pending $next
}

# Keep-outs: each blockage becomes a region with a tap cell in it
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set index 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [odb::dbRegion_create $block keepout$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set holder [odb::dbInst_create $block $tap_master keepout${index}_holder]
  $holder setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $holder setPlacementStatus PLACED
  [odb::dbGroup_create $region keepout$index] addInst $holder
  odb::dbBlockage_destroy $blockage
  incr index
}

foreach antenna {0 1} {
  set name accumulator$antenna
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [dict get $region_boxes $name] x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict get $members $antenna] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  utl::info FLW 750 [format "%s: %d cells, %.0f um2 in %.1f by %.1f um (%.0f%%)" $name \
    [llength [dict get $members $antenna]] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
utl::info FLW 751 "$flop_count flops and [expr {[dict size $member_of] - $flop_count}] cells of their cones in the regions"
