# ORFS settings for duc on ASAP7, by stage of the flow

export DESIGN_NAME     = duc
export DESIGN_NICKNAME = duc
export PLATFORM        = asap7

# Synthesis
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/flow.sdc
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export SYNTH_CANONICALIZE_TCL = flow/synth_registers.tcl

# Synthesis maps at SS. LVT comes first, so flops, ties and fill are LVT, and
# ABC may pick SLVT where it needs the speed. The stock adder map and the
# generic ABC pass of synth give slower arithmetic, so both are off.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 813.8

# Timing in every stage after synthesis at SS and FF, the macro's typical view in both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: outline from the synthesized area at 52% (see the floorplan description)
export DIE_AREA        = 0 0 352.458 249.48
export CORE_AREA       = 1.62 1.62 350.838 247.86
export FOOTPRINT_TCL       = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/keepouts.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = flow/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = flow/place_global.tcl
export POST_DETAIL_PLACE_TCL  = flow/place_detail.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Every repair_design keeps 20% of the slew limit in hand: routed, the
# enable of a clock gate whose copies spread across the band reached
# 394.7 ps against 320 ps in the second pass, 23% over the global-route
# estimate that repair had met.
export SLEW_MARGIN = 20

# Clock tree: the structure above the leaves is built in flow/cts_pre.tcl,
# which hands the tree builder its leaf nets and settings (CTS_ARGS). Roots
# are delayed to the insertion target, then setup and hold are repaired with
# the port budgets counted from the built tree (flow/cts_post.tcl).
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export DUC_FLOW_SDC           = constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 10
# Routed and extracted, the second pass missed setup by 3.2 ps on the one
# path that repair had left at zero slack: repair keeps 5 ps in hand.
export SETUP_SLACK_MARGIN     = 5
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# Routing
export MIN_CLK_ROUTING_LAYER  = M4
