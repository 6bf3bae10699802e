# ORFS settings for release 2.0 of duc on ASAP7, by stage of the flow.
# Scripts under duc2/flow/ replace those of release 1.x; the rest are shared.

export DESIGN_NAME     = duc
export DESIGN_NICKNAME = duc
export PLATFORM        = asap7

# Synthesis
export VERILOG_FILES      ?= $(shell jq -r '.files | join(" ")' duc2/design.json)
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

# Floorplan: outline from the synthesized area at 52% (see the release 2.0
# floorplan description)
export DIE_AREA        = 0 0 372.384 257.85
export CORE_AREA       = 1.62 1.62 370.764 256.23
export FOOTPRINT_TCL       = duc2/flow/pins.tcl
export MACRO_PLACEMENT_TCL = duc2/flow/macros.tcl
export POST_MACRO_PLACE_TCL = duc2/flow/keepouts.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = flow/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = duc2/flow/regions.tcl
export POST_GLOBAL_PLACE_TCL  = duc2/flow/place_global.tcl
export POST_DETAIL_PLACE_TCL  = flow/place_detail.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Every repair_design keeps 30% of the slew limit in hand: routed, the
# enable of a clock gate whose copies spread across the band reached
# 394.7 ps against 320 ps in release 1.0's second pass, 23% over the
# global-route estimate that repair had met, and release 2.0's first pass,
# with 20% in hand, left 24 pins up to 337.9 ps.
export SLEW_MARGIN = 30

# Clock tree: the structure above the leaves is built in flow/cts_pre.tcl on
# release 2.0's row geometry (FLOW_SETUP_TCL), and it hands the tree builder
# its leaf nets and settings (CTS_ARGS). Roots are delayed to the insertion
# target, then setup and hold are repaired with the port budgets counted
# from the built tree (flow/cts_post.tcl).
export FLOW_SETUP_TCL         = duc2/flow/setup.tcl
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export DUC_FLOW_SDC           = duc2/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 10
# Routed and extracted, release 1.0's second pass missed setup by 3.2 ps on
# the one path that repair had left at zero slack: repair keeps 5 ps in hand.
export SETUP_SLACK_MARGIN     = 5
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# Routing
export MIN_CLK_ROUTING_LAYER  = M4
