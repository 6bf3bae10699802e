# Quick mapping check of the control and wrapper modules (ASAP7 RVT, SS)
yosys -import

set build build/ctrl/synth
file mkdir $build
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty files, unpacked once
set libs {}
foreach name {SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  set lib $build/$name.lib
  if {![file exists $lib]} {
    exec gunzip -c $kit/asap7sc7p5t_$name.lib.gz > $lib
  }
  lappend libs $lib
}
set seq $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libs $seq

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

set sources {
  rtl/duc_sync.sv rtl/duc_reset_sync.sv rtl/duc_clock_gate.sv rtl/duc_clock_switch.sv
  rtl/duc_sram.sv rtl/duc_ctrl_counter.sv rtl/duc_ctrl.sv rtl/duc_regs.sv
}

foreach top {duc_regs duc_ctrl duc_clock_switch duc_sync duc_reset_sync duc_clock_gate duc_sram} {
  design -reset
  foreach lib $libs {
    read_liberty -lib $lib
  }
  read_liberty -lib $kit/fakeram7_2048x39.lib
  read_slang --top $top {*}$sources
  synth -top $top -flatten
  dfflibmap -liberty $seq {*}$dont_use
  abc -D 800 {*}$liberty_args {*}$dont_use
  opt_clean -purge
  tee -o $build/$top.stat stat {*}$liberty_args
  check -assert
}
