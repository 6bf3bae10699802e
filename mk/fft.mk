# Engine: model self-test, unit test and a stand-alone synthesis

FFT_BUILD := $(BUILD)/fft

.PHONY: fft-unit fft-unit-bad fft-model fft-synth

fft-model:
	$(PYTHON) model/engine.py --selftest

# every accepted IQ_BITS corner, each against its own model vectors
fft-unit: fft-model
	$(PYTHON) tb/unit/fft/run.py --iq-bits 18
	$(PYTHON) tb/unit/fft/run.py --iq-bits 16
	$(PYTHON) tb/unit/fft/run.py --iq-bits 19

# one flipped expected bit must fail the bench
fft-unit-bad:
	! $(PYTHON) tb/unit/fft/run.py --iq-bits 18 --corrupt

# Stand-alone synthesis through the flow's own yosys step at SS, RVT only,
# then OpenSTA on the netlist at 813.8 ps with 25 ps setup uncertainty.
FFT_SYNTH := $(abspath $(BUILD))/fft/synth
FFT_RTL := rtl/duc_fft.sv rtl/duc_fft_bf2i.sv rtl/duc_fft_bf2ii.sv rtl/duc_fft_adder.sv \
           rtl/duc_cmul.sv rtl/duc_cmul_tree.sv rtl/duc_twiddle_w64.sv rtl/duc_twiddle_fine.sv \
           rtl/duc_twiddle_interpass.sv rtl/duc_clock_gate.sv
FFT_LIBS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
            SIMPLE_RVT_SS_nldm_211120
FFT_NETLIST := $(FFT_SYNTH)/results/asap7/duc_fft/base/1_2_yosys.v

fft-synth:
	mkdir -p $(FFT_SYNTH)/lib
	printf '%s\n' 'create_clock -name core -period 813.8 [get_ports clk]' \
	  'set_input_delay 0 -clock core [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_output_delay 0 -clock core [all_outputs]' > $(FFT_SYNTH)/fft.sdc
	printf '%s\n' 'export DESIGN_NAME = duc_fft' 'export PLATFORM = asap7' \
	  'export VERILOG_FILES = $(abspath $(FFT_RTL))' 'export SYNTH_HDL_FRONTEND = slang' \
	  'export SDC_FILE = $(FFT_SYNTH)/fft.sdc' 'export CORNER = WC' 'export ASAP7_USE_VT = RVT' \
	  'export ADDER_MAP_FILE =' 'export SYNTH_ARGS = -noabc' \
	  'export ABC_CLOCK_PERIOD_IN_PS = 813.8' > $(FFT_SYNTH)/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FFT_SYNTH)/config.mk \
	  WORK_HOME=$(FFT_SYNTH) NUM_CORES=2 \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*' \
	  do-yosys-canonicalize do-yosys > $(FFT_SYNTH)/yosys.log 2>&1
	for name in $(FFT_LIBS); do \
	  zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$$name.lib.gz > $(FFT_SYNTH)/lib/$$name.lib; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FFT_SYNTH)/lib/
	printf '%s\n' 'foreach f [glob $(FFT_SYNTH)/lib/*.lib] { read_liberty $$f }' \
	  'read_verilog $(FFT_NETLIST)' 'link_design duc_fft' \
	  'create_clock -name core -period 813.8 [get_ports clk]' \
	  'set_clock_uncertainty -setup 25 [get_clocks core]' \
	  'set_input_delay 0 -clock core [delete_from_list [all_inputs] [get_ports clk]]' \
	  'report_checks -group_path_count 10 -format end' 'report_checks' 'report_worst_slack -max' \
	  > $(FFT_SYNTH)/sta.tcl
	sta -no_splash -exit $(FFT_SYNTH)/sta.tcl 2>&1 | grep -v '^Warning' > $(FFT_SYNTH)/sta.rpt
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FFT_SYNTH)/reports/asap7/duc_fft/base/synth_stat.txt
	grep 'worst slack' $(FFT_SYNTH)/sta.rpt
