FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tbd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tbd/$(FLOW_VARIANT)
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

# The flow is not safe under a parallel make, so it runs without the caller's job server.
# ABC's scripts break the window-select mux trees into NAND gates and buffers (149,000 cells,
# 2.1 mm2 of cells); mapping two-input muxes to the kit's mux cell first gave 79,000 cells and
# 1.7 mm2. LATCH_MAP_FILE is the techmap hook that ORFS runs ahead of flop mapping (the design
# has no latches), and the platform sets it after this design's configuration is read.
ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LATCH_MAP_FILE=$(CURDIR)/flow/mux_map.v

.PHONY: synth floorplan place cts route final eco eco-variant eco-finish eco-met eco-rename eco-step place-repair ci-flow check-placed test-check-placed check-floorplan test-check-floorplan report-placed layout-image layer-rc clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# clock trees, then the repair after the tree (flow/post_cts.tcl)
cts:
	$(ORFS) cts

# global route with its repairs and antenna repair, detailed route, fill cells
route:
	$(ORFS) route

# the final database, netlist, SDC, reports and the GDS with the macros' layouts merged
final:
	$(ORFS) finish

# ECO ON THE ROUTED DATABASE (flow/eco.tcl)
# The routed database of ECO_FROM is extracted, repaired for slew, capacitance, fanout, setup
# and hold on those parasitics, and routed again where it changed; the result is the variant
# ECO_VARIANT, which the finish stage then takes to its final database, extraction, reports
# and GDS. Sign-off reads that variant. The synthesis netlist and the scan chains, which
# sign-off and the scan check read from the variant's folder, are copied from ECO_FROM.
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_SOURCE = $(FLOW_WORK)/results/ihp-sg13g2/tbd/$(ECO_FROM)
ECO_SOURCE_DRC = $(FLOW_WORK)/reports/ihp-sg13g2/tbd/$(ECO_FROM)/5_route_drc.rpt
ECO_ARGS = RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE_ODB=$(ECO_SOURCE)/5_route.odb \
	ECO_SOURCE_SDC=$(ECO_SOURCE)/5_route.sdc ECO_SOURCE_DRC=$(ECO_SOURCE_DRC)

# ECO_FINISH=later leaves the finish to make eco-finish (make signoff runs it beside the next
# round, which reads only this round's routed database).
ECO_FINISH ?= now

# An ECO variant can be the source of a further round (make signoff runs two). Its router
# writes no report when it ends clean, so the route report of such a source is written
# empty from its own count, and only when that count is 0.
eco:
	test -f $(ECO_SOURCE)/5_route.odb
	test "$(ECO_FROM)" != "$(ECO_VARIANT)"
	test -f $(ECO_SOURCE_DRC) || { grep -q "^ECO route: 0 routing violations" \
		$(FLOW_WORK)/logs/ihp-sg13g2/tbd/$(ECO_FROM)/5_4_eco_repair.log && : > $(ECO_SOURCE_DRC); }
	test -f $(ECO_SOURCE_DRC)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-variant FLOW_VARIANT=$(ECO_VARIANT)

eco-variant:
	mkdir -p $(FLOW_RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/scan_chains.json $(FLOW_RESULTS)/
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-step ECO_STEP=extract
	grep -q "^ECO EXTRACT DONE" $(FLOW_LOGS)/5_4_eco_extract.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-step ECO_STEP=repair
	grep -q "^ECO DONE" $(FLOW_LOGS)/5_4_eco_repair.log
	grep "^ECO " $(FLOW_LOGS)/5_4_eco_extract.log $(FLOW_LOGS)/5_4_eco_repair.log
	$(if $(filter later,$(ECO_FINISH)),echo "ECO $(FLOW_VARIANT): finish left to make eco-finish",$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-finish)

# the final database, its extraction and reports, and the GDS of an ECO variant
eco-finish:
	test -f $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# eco-met passes when the variant's routed extraction meets setup at the slow corner (its line
# 'ECO after slow' in the repair log, which equalled sign-off's worst setup slack in run S14)
# and fails when it misses or the line is missing. Hold is left to sign-off: the ECO's own port
# budgets read smp_out's hold 0.08 ns stricter than sign-off in S14.
eco-met:
	awk '/^ECO after slow: setup WNS/ { found = 1; slack = $$6 + 0 } \
		END { if (!found) { print "ECO $(FLOW_VARIANT): no ECO after slow line"; exit 1 } \
		print "ECO $(FLOW_VARIANT): routed setup WNS " slack " ns at slow"; exit (slack < 0) }' \
		$(FLOW_LOGS)/5_4_eco_repair.log

# A variant's results, logs, reports and objects under another variant's name
eco-rename:
	test -n "$(ECO_RENAME_TO)"
	for kind in results logs reports objects; do \
		test ! -e $(FLOW_WORK)/$$kind/ihp-sg13g2/tbd/$(ECO_RENAME_TO) || exit 1; \
		if test -d $(FLOW_WORK)/$$kind/ihp-sg13g2/tbd/$(FLOW_VARIANT); then \
			mv $(FLOW_WORK)/$$kind/ihp-sg13g2/tbd/$(FLOW_VARIANT) $(FLOW_WORK)/$$kind/ihp-sg13g2/tbd/$(ECO_RENAME_TO); fi; \
	done

# one session of flow/eco.tcl
eco-step:
	$(ORFS) run $(ECO_ARGS) ECO_STEP=$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_$(ECO_STEP)

# CI: the flow through global placement, then its constraints in both modes, the macros, the
# supplies, and the floorplan and scan targets. The grid is checked on the floorplan, before
# the cells are placed.
ci-flow:
	$(ORFS) 3_3_place_gp SKIP_REPORT_METRICS=1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-placed check-floorplan \
		PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb GRID_DB=$(FLOW_RESULTS)/2_floorplan.odb

GRID_DB ?= $(PLACED_DB)
CHECK_PLACED = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$(1) \
	CHECK_MODE=$(1) CHECK_DB=$(2) $(3) >/dev/null 2>&1; \
	grep -E "^(FAIL|FLOW CHECK)|WARNING STA|ERROR" $(FLOW_LOGS)/check_placed_$(1).log

# A constraint that names a missing object leaves an STA warning, which fails the check.
check-placed:
	$(call CHECK_PLACED,func,$(PLACED_DB))
	! grep -q "WARNING STA" $(FLOW_LOGS)/check_placed_func.log
	grep -q "^FLOW CHECK PASS" $(FLOW_LOGS)/check_placed_func.log
	$(call CHECK_PLACED,shift,$(PLACED_DB))
	! grep -q "WARNING STA" $(FLOW_LOGS)/check_placed_shift.log
	grep -q "^FLOW CHECK PASS" $(FLOW_LOGS)/check_placed_shift.log
	$(call CHECK_PLACED,grid,$(GRID_DB))
	grep -q "^FLOW CHECK PASS" $(FLOW_LOGS)/check_placed_grid.log

# The check must fail on a constraint naming a missing pin, on report outputs left without
# their delay, and on a database with a floating supply pin and overlapping macros.
FAULTS = $(FLOW_WORK)/check_placed
test-check-placed:
	mkdir -p $(FAULTS)
	sed 's/u_sync_request/u_sync_requested/' constraints/tbd_func.sdc > $(FAULTS)/missing_pin.sdc
	sed '/set_output_delay.*report_outputs/d' constraints/tbd_func.sdc > $(FAULTS)/no_delay.sdc
	SOURCE_DB=$(PLACED_DB) TARGET_DB=$(FAULTS)/broken.odb \
		openroad -no_init -no_splash -exit tests/cases/check_placed/break_db.tcl
	$(call CHECK_PLACED,func,$(PLACED_DB),CHECK_SDC=$(FAULTS)/missing_pin.sdc) || true
	grep -q "WARNING STA.*u_sync_requested" $(FLOW_LOGS)/check_placed_func.log
	$(call CHECK_PLACED,func,$(PLACED_DB),CHECK_SDC=$(FAULTS)/no_delay.sdc) || true
	grep -q "^FAIL .* unconstrained endpoints in func" $(FLOW_LOGS)/check_placed_func.log
	$(call CHECK_PLACED,func,$(FAULTS)/broken.odb) || true
	grep -q "^FAIL .*/VDD is not on VDD" $(FLOW_LOGS)/check_placed_func.log
	grep -q "^FAIL .* overlaps " $(FLOW_LOGS)/check_placed_func.log
	@echo "check_placed fails on all three bad inputs"

CHECK_FLOORPLAN = CHECK_DB=$(1) CHECK_SETTINGS=$(2) CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	$(call CHECK_FLOORPLAN,$(PLACED_DB),flow/config.mk)

# The check must fail on a database with a moved pin and on settings with another outline.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)/check_floorplan
	SOURCE_DB=$(PLACED_DB) TARGET_DB=$(FLOW_WORK)/check_floorplan/moved_pin.odb \
		openroad -no_init -no_splash -exit tests/cases/check_floorplan/move_pin.tcl
	! $(call CHECK_FLOORPLAN,$(FLOW_WORK)/check_floorplan/moved_pin.odb,flow/config.mk) \
		> $(FLOW_WORK)/check_floorplan/moved_pin.log
	grep -q "^FAIL map_data\[0\] is on the south edge" $(FLOW_WORK)/check_floorplan/moved_pin.log
	sed 's/^export DIE_AREA = 0 0 3478.08 2328.72$$/export DIE_AREA = 0 0 3478.08 2400.00/' flow/config.mk \
		> $(FLOW_WORK)/check_floorplan/other_outline.mk
	! $(call CHECK_FLOORPLAN,$(PLACED_DB),$(FLOW_WORK)/check_floorplan/other_outline.mk) \
		> $(FLOW_WORK)/check_floorplan/other_outline.log
	grep -q "^FAIL DIE_AREA is 0 0 3478.08 2400.00" $(FLOW_WORK)/check_floorplan/other_outline.log
	@echo "check_floorplan fails on both bad inputs"

report-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

# Timing repair on the placed database (ORFS's optional step), then the same report on it
place-repair: place
	$(ORFS) place_repair_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_repaired \
		REPORT_DB=3_6_place_repair_timing

layout-image:
	IMAGE_DB=$(PLACED_DB) IMAGE_DEF=$(FLOW_WORK)/tbd_placed.def openroad -no_init -no_splash -exit flow/layout_image.tcl
	DEF=$(FLOW_WORK)/tbd_placed.def PNG=$(FLOW_WORK)/tbd_placed.png LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
		klayout -zz -r flow/layout_image.py

# WIRE ESTIMATES FROM A ROUTED DATABASE
# RC_DB is extracted with the kit's rules and sign-off's cut resistances, and the fit is written
# to flow/layer_rc.tcl. The flow reads that file only when LAYER_PARASITICS_FILE names it.
RC_DB ?= $(FLOW_WORK)/results/ihp-sg13g2/tbd/$(ECO_VARIANT)/6_final.odb
RC_OUT ?= flow/layer_rc.tcl
RC_WORK = $(FLOW_WORK)/layer_rc

layer-rc:
	mkdir -p $(RC_WORK)
	rm -f $(RC_WORK)/segments.csv
	RC_DB=$(RC_DB) RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules RC_SEGMENTS=$(RC_WORK)/segments.csv \
		openroad -no_init -no_splash -threads 2 -exit scripts/fit_layer_rc.tcl
	python3 scripts/fit_layer_rc.py $(RC_WORK)/segments.csv $(RC_OUT) --command "make layer-rc" \
		--source $(lastword $(subst /, ,$(dir $(RC_DB))))/$(notdir $(RC_DB))

clean-flow:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/reports/ihp-sg13g2/tbd/$(FLOW_VARIANT) \
		$(FLOW_WORK)/objects/ihp-sg13g2/tbd/$(FLOW_VARIANT)

# hand-off views
-include flow/views.mk
