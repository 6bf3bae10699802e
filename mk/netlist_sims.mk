# Netlist simulations: scan shift through every chain, four-state reset

SIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
NETLIST_SIMS := $(BUILD)/netlist_sims
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_LOGIC_MODELS := $(foreach group,AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020,\
	$(ASAP7_MODELS)/asap7sc7p5t_$(group).v)
ASAP7_SEQUENTIAL_MODELS := $(ASAP7_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Faults that each check must catch. SCAN_SHIFT_FAULT=cut ties the SI pin of
# one scan flop low, SCAN_SHIFT_FAULT=scan_enable ties its SE pin low instead.
# RESET_X_HOLD=rst_n, hresetn or both keeps that reset high throughout.
SCAN_SHIFT_FAULT ?=
RESET_X_HOLD ?=
FAULT_HOP := 1000
SCAN_FAULT_cut := awk '/^ *\.SI\(/ && ++hop == $(FAULT_HOP) { sub(/\.SI\([^)]*\)/, ".SI(1'\''b0)") } { print }'
SCAN_FAULT_scan_enable := awk '/^ [A-Za-z]/ { flop = $$1 ~ /^SDF/ } \
	flop && /^ *\.SE\(/ && ++hop == $(FAULT_HOP) { sub(/\.SE\([^)]*\)/, ".SE(1'\''b0)") } { print }'

ifneq ($(SCAN_SHIFT_FAULT),)
ifeq ($(SCAN_FAULT_$(SCAN_SHIFT_FAULT)),)
$(error SCAN_SHIFT_FAULT is cut or scan_enable)
endif
endif
ifneq ($(filter-out rst_n hresetn,$(RESET_X_HOLD)),)
$(error RESET_X_HOLD is rst_n, hresetn or both)
endif

SCAN_SHIFT_DIR := $(NETLIST_SIMS)/scan_shift$(if $(SCAN_SHIFT_FAULT),_$(SCAN_SHIFT_FAULT))
SCAN_SHIFT_INPUT := $(if $(SCAN_SHIFT_FAULT),$(SCAN_SHIFT_DIR)/faulty.v,$(SIM_NETLIST))
RESET_X_DIR := $(NETLIST_SIMS)/reset_x$(if $(RESET_X_HOLD),_$(subst $() ,_,$(strip $(RESET_X_HOLD))))

.PHONY: scan-shift reset-x netlist-sims netlist-sims-faults

netlist-sims: scan-shift reset-x

# Chains traced in the netlist, then shifted in Verilator
scan-shift: $(SIM_NETLIST)
	rm -rf $(SCAN_SHIFT_DIR)
	mkdir -p $(SCAN_SHIFT_DIR)
	$(if $(SCAN_SHIFT_FAULT),$(SCAN_FAULT_$(SCAN_SHIFT_FAULT)) $(SIM_NETLIST) > $(SCAN_SHIFT_INPUT))
	set -o pipefail; $(PYTHON) scripts/scan_netlist.py $(SCAN_SHIFT_INPUT) \
	  --chains $(SCAN_SHIFT_DIR)/chains.txt --simulation $(SCAN_SHIFT_DIR)/netlist.v | tee $(SCAN_SHIFT_DIR)/trace.log
	timeout $(SIM_TIMEOUT) verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module scan_shift_tb -Mdir $(SCAN_SHIFT_DIR)/obj -o scan_shift \
	  tb/netlist/scan_shift_tb.sv tb/netlist/scan_cells.sv model/fakeram7_2048x39.sv \
	  $(SCAN_SHIFT_DIR)/netlist.v $(ASAP7_LOGIC_MODELS) > $(SCAN_SHIFT_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_SHIFT_DIR)/build.log; exit 1; }
	set -o pipefail; timeout $(SIM_TIMEOUT) $(SCAN_SHIFT_DIR)/obj/scan_shift +chains=$(SCAN_SHIFT_DIR)/chains.txt \
	  | tee $(SCAN_SHIFT_DIR)/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/sim.log

# Four-state reset in Icarus with the platform's own cell models
reset-x: $(SIM_NETLIST)
	rm -rf $(RESET_X_DIR)
	mkdir -p $(RESET_X_DIR)
	set -o pipefail; $(PYTHON) scripts/scan_netlist.py $(SIM_NETLIST) --simulation $(RESET_X_DIR)/netlist.v \
	  | tee $(RESET_X_DIR)/prepare.log
	timeout $(SIM_TIMEOUT) iverilog -g2012 -s reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp \
	  $(if $(filter rst_n,$(RESET_X_HOLD)),-Preset_x_tb.RST_N_HELD=1) \
	  $(if $(filter hresetn,$(RESET_X_HOLD)),-Preset_x_tb.HRESETN_HELD=1) \
	  tb/netlist/reset_x_tb.sv tb/netlist/reset_cells.sv model/fakeram7_2048x39.sv $(RESET_X_DIR)/netlist.v \
	  $(ASAP7_LOGIC_MODELS) $(ASAP7_SEQUENTIAL_MODELS) > $(RESET_X_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(RESET_X_DIR)/build.log | tail -20; exit 1; }
	set -o pipefail; timeout $(SIM_TIMEOUT) vvp -n $(RESET_X_DIR)/reset_x.vvp | tee $(RESET_X_DIR)/sim.log
	grep -q '^RESET X PASS' $(RESET_X_DIR)/sim.log

# Each fault must fail its check with the check's own verdict, not with an
# error of another kind
NETLIST_SIM_FAULTS := "scan-shift SCAN_SHIFT_FAULT=cut" "scan-shift SCAN_SHIFT_FAULT=scan_enable" \
	"reset-x RESET_X_HOLD=rst_n" "reset-x RESET_X_HOLD=hresetn"
NETLIST_SIM_VERDICTS := ^(SCAN TRACE FAULT|SCAN SHIFT FAIL|RESET X FAIL)

netlist-sims-faults: $(SIM_NETLIST)
	mkdir -p $(NETLIST_SIMS)
	@for fault in $(NETLIST_SIM_FAULTS); do \
	  log=$(NETLIST_SIMS)/fault_$$(echo $$fault | tr ' =' '__').log; \
	  if $(MAKE) --no-print-directory $$fault SIM_NETLIST=$(SIM_NETLIST) > $$log 2>&1; then \
	    echo "$$fault: passed, so the check missed its fault"; exit 1; \
	  fi; \
	  if ! grep -qE '$(NETLIST_SIM_VERDICTS)' $$log; then \
	    echo "$$fault: failed without a verdict, see $$log"; exit 1; \
	  fi; \
	  echo "$$fault: failed"; \
	  grep -E '$(NETLIST_SIM_VERDICTS)|^chain [0-9]+: shift' $$log | head -3 | cut -c1-160 | sed 's/^/  /'; \
	done
