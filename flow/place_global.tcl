# After global placement: the scan chains are stitched, and the channels
# between the macros are opened to the buffers that repair puts on the long
# macro nets. Their blockages turn soft, which the legalizer lets buffers
# use, while global placement has kept the logic out.

source flow/scan_stitch.tcl

foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
