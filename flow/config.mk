export DESIGN_NAME = tbd
export DESIGN_NICKNAME = tbd
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

# DESIGN
TBD_VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export VERILOG_FILES = $(TBD_VERILOG_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tbd_func.sdc

# read again after the clock tree, when SDC_FILE is no longer set
export TBD_FUNC_SDC = $(SDC_FILE)

# LIBRARIES
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# WIRE ESTIMATES
# Values fitted to sign-off's extraction (make layer-rc). Run R2's global-route database read
# -0.32 ns on the platform's values and -2.88 ns on these, against -2.49 ns at sign-off for
# S3. Run R4, with these from placement on, ended global route at -1.27 ns with no overflow.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# SYNTHESIS
# flops leave synthesis as scan flops
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
# Two-input muxes are mapped ahead of ABC by flow/mux_map.v, given as LATCH_MAP_FILE on the
# flow's command line (flow/flow.mk), since the platform's setting would override it here.
# units keep their names, so regions can find them
export SYNTH_HIERARCHICAL = 1
# with the muxes mapped, the area script gives the smaller netlist (79,000 cells and 4.10 mm2
# with the macros, against 88,000 and 4.28 mm2 from the delay script without the mux map)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
# ABC's buffers are removed at the floorplan, and repair_design builds the fanout trees from
# placement. ABC leaves 4,261 buffers (run S5), strung in chains on wide selects: in S5 a
# line-buffer row-slot copy reached its multiplexers through four ABC buffers in series
# (sg13g2_buf_1, buf_4, buf_1, buf_2, each also driving loads) with repair's fanout buffers
# hung on each, ten buffers and 6.3 ns in all, and that class held 78 failing endpoints.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is fixed (the specification's die area): 3,478.08 x 2,328.72 um, 1.5:1
# east-west. It was derived once from the synthesized area with scan flops and macros at 52%
# utilization, and is given here so that a change of the RTL no longer moves it. The core
# keeps 15 um all round for the pins and the supply taps (no ring), on the site grid.
export DIE_AREA = 0 0 3478.08 2328.72
export CORE_AREA = 15.36 15.12 3462.72 2313.36
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/pre_floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_taps.tcl

# PLACEMENT
# off for the scan netlist on this kit
export GPL_TIMING_DRIVEN = 0
# The congestion to avoid is structural (channels, macro rows), and with the channels as
# regions the routability loop reverted and inflated without end (run F3, 16 rounds).
export GPL_ROUTABILITY_DRIVEN = 0
# the cells that the channel blockages keep out of the macro field come to the logic field
export PLACE_DENSITY = 0.55
# the default step (1.05) diverged with the line buffer's region
export MAX_PLACE_STEP_COEF = 1.03
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl
export TBD_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.json

# CLOCK TREE
# the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# a placed trunk to a tap in each pin channel, and one tree below each tap
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_trunk.tcl
# port budgets follow the tree, so repair runs after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
# Run F3 left 8 overflows after 30 rounds, each a wire or two at a macro corner; more rounds,
# and the detailed router takes what is left (the run record gives the final count).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose -allow_congestion
# Run S4's router held 10 to 2 violations from its 17th iteration to its 45th, at up to 12
# minutes an iteration, and was stopped. It ends at the 30th, and what is left goes to the ECO
# stage's router; sign-off's DRC and routing checks show whether that clears it.
export DETAILED_ROUTE_END_ITERATION = 30
# Repair on global-route parasitics, hold included: placement estimates see straight lines,
# while the routes go round the macro rows. In run F5 repair_design slowed to about 1,000
# nets in 5 minutes after the first 60,000 and was stopped; with the fanout trees split per
# channel (run F7, variant f7r) it treated all 107,000 nets in 10 minutes and repair_timing
# took 5 more.
export SKIP_INCREMENTAL_REPAIR = 0

# DESIGN RULES IN REPAIR
# Repair aims below the library's limits. In run S5 a backpointer read select (sg13g2_nand3_1,
# the library's only three-input NAND) drove 154 fF of route towards the traceback with a
# slew of 2.08 ns, inside the slow corner's limit of 2.51 ns, so repair_design left it, and
# it cost 1.69 ns on the worst path (-1.18 ns, 71 endpoints); after global-route repair 42
# pins were still over the slew limit and 94 over capacitance at sign-off's extraction. With
# these margins repair_design treats slews above 1.25 ns and loads above 80% of the limit.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl
# decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
