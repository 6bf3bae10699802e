# After global placement: the regions of duc2/flow/regions.tcl go again, the
# keep-outs are blockages once more, and the scan chains are stitched
#
# Without regions, legalization, the clock tree and repair may put their
# cells anywhere, and the accumulators stay where global placement put them.
# The blockages are soft, which the legalizer lets the buffers that repair
# adds to the long macro nets use. Global placement keeps all but a few
# hundred cells out of the keep-outs, and leaves a few hundred more over the
# macros, drawn by their read data pins at the far end. All of them move
# down into the band below here, spread over its top 40 rows. Left where
# they were, the legalizer put 178 of them into the channels, up to 150 um
# above the band, and in the top row alone they crowded the channel mouths.

source duc2/flow/setup.tcl
set band_top_dbu [expr {round($rows_top * $dbu)}]

set keepouts {}
foreach region [$block getRegions] {
  set keepout [string match keepout* [$region getName]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      if {$keepout} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbGroup_destroy $group
  }
  if {$keepout} {
    set box [lindex [$region getBoundaries] 0]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $blockage setSoft
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbRegion_destroy $region
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $inst setLocation $x [expr {min($y0, $band_top_dbu) - (1 + $moved % 40) * $row_height}]
      incr moved
      break
    }
  }
}
utl::info FLW 752 "keep-outs soft again, $moved cells moved out of them and off the macros"

source flow/scan_stitch.tcl
