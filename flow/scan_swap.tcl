# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, with
# its scan enable on scan_en. The chains are stitched after global placement.
#
# Left out: the first stage of every synchronizer (named stage0 in duc_sync
# and duc_reset_sync) and the clock switches' own flops, which run on the
# switch inputs and would set the root clock's enables while shifting.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*stage0*} $name] || [string match {u_*_switch.*} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 711 "no scan master SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }

  # swapMaster needs equal pin lists, so the scan flop replaces the instance
  # under its name and takes over its nets.
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 712 "scan flops: $swapped swapped to SDFH, $kept plain flops kept out of the chains"
