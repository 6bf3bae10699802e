# First timing look at the mapped window, accumulator and drain (SS, ideal clocks, no wires, ps and fF)
set build build/datapath/synth
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  read_liberty $build/$name.lib
}
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set core_period 814
foreach top {duc_window duc_accum duc_drain} {
  read_verilog $build/$top.v
  link_design $top
  create_clock -name core -period $core_period [get_ports clk]
  set_clock_uncertainty 25 [get_clocks core]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]

  # Sample clock on every tenth core edge, so core to sample is one core period
  if {$top eq "duc_drain"} {
    create_clock -name sample -period [expr {10 * $core_period}] [get_ports clk_smp]
    set inputs [get_ports -quiet {rst_n smp_rst_n smp_tick run_clear run_start mode_n drain_data*}]
  }

  # Unit-to-unit ports come from flops, macro read data 240 ps after the clock
  set_input_delay 100 -clock core $inputs
  set_output_delay 100 -clock core $outputs
  if {$top eq "duc_accum"} {
    set_input_delay 240 -clock core [get_ports ram_rdata*]
    set_output_delay 60 -clock core [get_ports ram_*]
  }
  set_load 2 $outputs

  puts "== $top"
  report_checks -path_delay max -group_path_count 1 -format full -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
