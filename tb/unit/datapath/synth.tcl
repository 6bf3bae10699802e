# Quick mapping of the window, accumulator and drain (ASAP7 RVT, SS)
yosys -import

set build build/datapath/synth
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
  rtl/duc_clock_gate.sv
  rtl/duc_window.sv rtl/duc_window_ramp.sv rtl/duc_window_product.sv
  rtl/duc_window_ramp_table.sv rtl/duc_window_step_table.sv
  rtl/duc_accum.sv rtl/duc_accum_divide.sv
  rtl/duc_drain.sv
}

# Adders as Kogge-Stone and the speed script of the flow. Assertions are
# dropped before mapping, so they add no cells.
foreach top {duc_window duc_accum duc_drain} {
  design -reset
  foreach lib $libs {
    read_liberty -lib $lib
  }
  read_slang --top $top {*}$sources
  hierarchy -top $top
  chformal -remove
  synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $seq {*}$dont_use
  abc -D 814 -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use
  opt_clean -purge
  tee -o $build/$top.stat stat {*}$liberty_args
  check -assert
  write_verilog -noattr $build/$top.v
}
