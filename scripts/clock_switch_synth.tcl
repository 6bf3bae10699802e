# Clock switches alone, mapped like the block, for simulation before a full flow
yosys -import

set out_dir $::env(CLOCK_SWITCH_OUT)
set rtl_dir $::env(CLOCK_SWITCH_RTL)
set dont_use {}
foreach cell $::env(CLOCK_SWITCH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
file mkdir $out_dir

# Parameters of each switch as duc sets them
set stream [open $rtl_dir/duc.sv]
set top_text [read $stream]
close $stream
foreach instance {u_core_switch u_smp_switch u_ahb_switch} {
  if {![regexp "duc_clock_switch\\s*(#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*$instance\\s*\\(" $top_text -> overrides]} {
    puts "clock-switch-synth: no $instance in $rtl_dir/duc.sv"
    exit 1
  }
  set parameters($instance) [regsub -all {\s+} $overrides { }]
}

# The three switches connected as in duc, with the mode register and the
# flops that take sel_b_active into the core, under the block's own names
set wrapper $out_dir/clock_roots.sv
set stream [open $wrapper w]
puts $stream [subst -nobackslashes -nocommands {module clock_roots (
  input  logic core_w,
  input  logic core_n,
  input  logic smp_w,
  input  logic smp_n,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  input  logic mode_next,
  output logic clk_core,
  output logic clk_smp,
  output logic clk_ahb,
  output logic core_active,
  output logic smp_active
);
  logic mode_sel;
  logic core_sel_b_active;
  logic smp_sel_b_active;
  logic ahb_sel_b_active;

  duc_clock_switch $parameters(u_core_switch) u_core_switch (.clk_a(core_w), .clk_b(core_n), .clk_scan(scan_clk), .sel_b(mode_sel),
    .scan_mode(scan_mode), .arst_n(rst_n), .clk_out(clk_core), .sel_b_active(core_sel_b_active));
  duc_clock_switch $parameters(u_smp_switch) u_smp_switch (.clk_a(smp_w), .clk_b(smp_n), .clk_scan(scan_clk), .sel_b(mode_sel),
    .scan_mode(scan_mode), .arst_n(rst_n), .clk_out(clk_smp), .sel_b_active(smp_sel_b_active));
  duc_clock_switch $parameters(u_ahb_switch) u_ahb_switch (.clk_a(hclk), .clk_b(1'b0), .clk_scan(scan_clk), .sel_b(1'b0),
    .scan_mode(scan_mode), .arst_n(hresetn), .clk_out(clk_ahb), .sel_b_active(ahb_sel_b_active));

  always_ff @(posedge clk_core) begin
    mode_sel    <= mode_next;
    core_active <= core_sel_b_active;
    smp_active  <= smp_sel_b_active;
  end
endmodule}]
close $stream

# SS libraries, LVT first as in the block
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_args {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty -lib $kit/asap7sc7p5t_$name
    lappend liberty_args -liberty $kit/asap7sc7p5t_$name
  }
}

read_slang --top clock_roots $rtl_dir/duc_clock_switch.sv $wrapper
synth -top clock_roots -flatten
yosys rename -wire

# Flops from the LVT library alone, as the block's synthesis maps them
dfflibmap -liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
abc -D 813.8 {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert
tee -o $out_dir/clock_roots.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/clock_roots.v
