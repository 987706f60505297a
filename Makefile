SIGNOFF_CONFIG := signoff/tbd.toml
PYTHON ?= python3

.PHONY: clean test test-function test-flow bench mutants cases check-cases model-test early four-state script-faults signoff \
	signoff-checks signoff-round1-finish signoff-round2 signoff-run risk-figures ir-em ir-slow ir-typical scan-shift clock-trees current-density ir-split test-ir-split grid-taps floorplan-final antenna-strict test-antenna-strict \
	register-activity power-breakdown test-power-breakdown

# CI
# Function checks and the flow run side by side; each step's log is in build/ci/.
CI_STEPS_FUNCTION = model-test check-cases function-signoff four-state script-faults test-ir-split test-antenna-strict
CI_STEPS_FLOW = ci-flow early test-check-floorplan test-check-placed
CI_LOG = build/ci
CI_DB = $(FLOW_RESULTS)/3_3_place_gp.odb

test:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	$(MAKE) -j2 test-function test-flow
	@passed=$$(cat $(CI_LOG)/*.status | grep -c '^pass'); failed=$$(cat $(CI_LOG)/*.status | grep -c '^fail'); \
	echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

test-function test-flow:
	@for step in $(if $(filter test-function,$@),$(CI_STEPS_FUNCTION),$(CI_STEPS_FLOW)); do \
		if $(MAKE) --no-print-directory $$step $(if $(filter test-flow,$@),PLACED_DB=$(CI_DB) NUM_CORES=8) > $(CI_LOG)/$$step.log 2>&1; then \
			echo pass > $(CI_LOG)/$$step.status; echo "PASS  $$step"; \
		else \
			echo fail > $(CI_LOG)/$$step.status; echo "FAIL  $$step (see $(CI_LOG)/$$step.log)"; tail -15 $(CI_LOG)/$$step.log; \
		fi; \
	done

function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j 6 --out build/signoff/early

four-state:
	$(PYTHON) scripts/four_state_sim.py

script-faults:
	bash tests/run_script_faults.sh

# FLOW
-include flow/flow.mk

# SIGN-OFF
# From a clean checkout: the flow to the routed database, the ECO stage and GDS, then beside
# each other the hand-off views, every check of signoff and the project's own checks of what
# signoff does not measure. Every step runs, whatever the ones before it gave; the summary
# names each, and the target fails if any did.
SIGNOFF_OUT = build/signoff/tbd
SIGNOFF_LOG = build/signoff-steps
FINAL_DB = $(FLOW_RESULTS)/6_final.odb

# The routed database gets two rounds of the ECO stage (make eco, flow/eco.tcl): the second
# repairs, on the first's routed extraction, what the first's routing moved (run S9: one
# smp_out hold endpoint at -0.007 ns after the first round); a round that changes nothing keeps
# the first's routing as it is. The variant that the second writes is the one that is
# finished, viewed and signed off. The second round reads only the
# first's routed database, so the first's finish (final database, extraction, reports and
# GDS, 11 minutes in run S10) runs on one thread beside the second round's 14.
SIGNOFF_VARIANT = eco2
signoff:
	$(MAKE) -f flow/flow.mk route NUM_CORES=14
	$(MAKE) -f flow/flow.mk eco NUM_CORES=14 ECO_FROM=base ECO_VARIANT=eco ECO_FINISH=later
	$(MAKE) --no-print-directory -j2 signoff-round1-finish signoff-round2
	$(MAKE) signoff-checks FLOW_VARIANT=$(SIGNOFF_VARIANT)

signoff-round1-finish:
	$(MAKE) -j1 -f flow/flow.mk eco-finish NUM_CORES=1 FLOW_VARIANT=eco

# When the second round's routed extraction still misses setup (make eco-met), the round is
# renamed eco2a and a third round repairs it on that extraction, under the name eco2; the
# variant that is finished and signed off is always eco2.
signoff-round2:
	$(MAKE) -j1 -f flow/flow.mk eco NUM_CORES=14 ECO_FROM=eco ECO_VARIANT=$(SIGNOFF_VARIANT) ECO_FINISH=later
	$(MAKE) -f flow/flow.mk eco-met FLOW_VARIANT=$(SIGNOFF_VARIANT) || { \
		$(MAKE) -f flow/flow.mk eco-rename FLOW_VARIANT=$(SIGNOFF_VARIANT) ECO_RENAME_TO=$(SIGNOFF_VARIANT)a && \
		$(MAKE) -j1 -f flow/flow.mk eco NUM_CORES=14 ECO_FROM=$(SIGNOFF_VARIANT)a ECO_VARIANT=$(SIGNOFF_VARIANT) ECO_FINISH=later; }
	$(MAKE) -j1 -f flow/flow.mk eco-finish NUM_CORES=14 FLOW_VARIANT=$(SIGNOFF_VARIANT)

# The hand-off views and the steps run in three lanes beside each other, each lane's steps in
# order, since a later step reads what an earlier one wrote: sign-off on 8 jobs, then what
# reads its parasitics (clock-trees, risk-figures); the views' sessions on 4 threads, then the
# checks of the final database; the drop runs on 2 (one supply each), each followed by what
# reads its currents. In run S10 the same steps ran one after another and took 1 h 46 min.
# A step that fails does not stop its lane. The summary lists the steps in the order below,
# whatever order they ended in; a step that left no status counts as failed.
SIGNOFF_LANE_run = signoff-run clock-trees risk-figures
SIGNOFF_LANE_views = views scan-shift grid-taps floorplan-final four-state antenna-strict
SIGNOFF_LANE_grid = ir-slow ir-split ir-typical current-density
SIGNOFF_LANES = run views grid
SIGNOFF_STEPS = $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))

signoff-checks:
	rm -rf $(SIGNOFF_LOG)
	mkdir -p $(SIGNOFF_LOG)
	-$(MAKE) --no-print-directory -j$(words $(SIGNOFF_LANES)) $(SIGNOFF_LANES:%=signoff-lane-%)
	@for step in $(SIGNOFF_STEPS); do \
		if grep -qx pass $(SIGNOFF_LOG)/$$step.status 2>/dev/null; then echo "PASS  $$step"; \
		else echo "FAIL  $$step (see $(SIGNOFF_LOG)/$$step.log)"; fi; \
		grep -E "^SIGNOFF |(PASS|FAIL)[: ]" $(SIGNOFF_LOG)/$$step.log 2>/dev/null | tail -3 | sed 's/^/      /'; \
	done
	@passed=$$(for step in $(SIGNOFF_STEPS); do grep -x pass $(SIGNOFF_LOG)/$$step.status 2>/dev/null; done | wc -l); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

# one lane: its steps in order, each with its log, its status and the time it ended
signoff-lane-%:
	@for step in $(SIGNOFF_LANE_$*); do \
		if $(MAKE) -j1 --no-print-directory $$step > $(SIGNOFF_LOG)/$$step.log 2>&1; then \
			echo pass > $(SIGNOFF_LOG)/$$step.status; else echo fail > $(SIGNOFF_LOG)/$$step.status; fi; \
		echo "$$(date -u +%FT%TZ)  lane $*: $$step $$(cat $(SIGNOFF_LOG)/$$step.status)"; \
	done

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Sign-off's drop check runs at the slow corner, where the specification sets its targets. The
# typical corner draws about 10% more current, so the drop is also judged there, by the same
# check from a copy of the configuration without the corner, and current density reads it.
SIGNOFF_TYPICAL = build/signoff/typical
ir-typical:
	mkdir -p build/signoff
	sed '/^corner = /d' $(SIGNOFF_CONFIG) > build/signoff/tbd_typical.toml
	signoff run build/signoff/tbd_typical.toml --only ir -D variant=$(FLOW_VARIANT) -j 2 --out $(SIGNOFF_TYPICAL)

scan-shift:
	$(PYTHON) scripts/check_scan_shift.py $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.json

clock-trees:
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics openroad -no_splash -exit scripts/clock_report.tcl

current-density:
	$(PYTHON) scripts/check_em.py $(FINAL_DB) $(SIGNOFF_TYPICAL)/ir

# GRID RESULTS
# signoff's drop at both corners, the worst drop split by layer, and current density
ir-em: ir-slow ir-typical ir-split current-density

SIGNOFF_SLOW = build/signoff/slow
ir-slow:
	signoff run $(SIGNOFF_CONFIG) --only ir -D variant=$(FLOW_VARIANT) -j 2 --out $(SIGNOFF_SLOW)

ir-split:
	$(PYTHON) scripts/ir_split.py $(FINAL_DB) $(SIGNOFF_SLOW)/ir

# A malformed and a missing file must each fail the split before the database is read.
IR_SPLIT_BAD = build/checks/ir_split_bad
test-ir-split:
	rm -rf $(IR_SPLIT_BAD)
	mkdir -p $(IR_SPLIT_BAD)
	printf 'Supply voltage   : 1.20e+00 V\n' > $(IR_SPLIT_BAD)/VDD.log
	printf 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\nMetal1,1.0,2.0,Metal1,five,2.0,1.0e-6\n' > $(IR_SPLIT_BAD)/VDD.current.csv
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu1,VDD,Metal1,1.0,2.0,1.19\n' > $(IR_SPLIT_BAD)/VDD.voltage.csv
	! $(PYTHON) scripts/ir_split.py $(FINAL_DB) $(IR_SPLIT_BAD) > $(IR_SPLIT_BAD)/malformed.log 2>&1
	grep 'ir_split FAIL: .*VDD.current.csv:2: unread line' $(IR_SPLIT_BAD)/malformed.log
	printf 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\nMetal1,1.0,2.0,Metal1,3.0,2.0,1.0e-6\n' > $(IR_SPLIT_BAD)/VDD.current.csv
	rm $(IR_SPLIT_BAD)/VDD.voltage.csv
	! $(PYTHON) scripts/ir_split.py $(FINAL_DB) $(IR_SPLIT_BAD) > $(IR_SPLIT_BAD)/missing.log 2>&1
	grep 'ir_split FAIL: cannot read .*VDD.voltage.csv' $(IR_SPLIT_BAD)/missing.log

grid-taps:
	$(PYTHON) scripts/check_grid.py $(FINAL_DB)

# STRICT ANTENNA CHECK
# The final GDS with the macros' layouts, each gate's metal counted layer by layer until a
# driver or a diode joins it (scripts/antenna_strict.py); sign-off's antenna check counts a
# diffusion that joins the net on any layer. 4 threads, at the end of the views lane.
ANTENNA_STRICT_OUT = build/antenna-strict/$(FLOW_VARIANT)
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py $(FLOW_RESULTS)/6_final.gds tbd $(ANTENNA_STRICT_OUT) --threads 4

# Five small layouts (tests/antenna_cases.py): a gate without a diode and one whose diode
# joins only through Metal4 must each fail, one whose diode joins on Metal1 must pass, a
# cumulative 213 stands and 233 fails, and a missing layout must fail.
ANTENNA_CASES = build/checks/antenna_strict
test-antenna-strict:
	rm -rf $(ANTENNA_CASES)
	$(PYTHON) tests/antenna_cases.py $(ANTENNA_CASES)
	for case in bare late over; do \
		! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/$$case.gds tbd $(ANTENNA_CASES)/$$case > $(ANTENNA_CASES)/$$case.log 2>&1 || exit 1; \
		grep "^antenna_strict FAIL: 1 gates over the antenna limits" $(ANTENNA_CASES)/$$case.log || exit 1; \
	done
	grep "Ant.b_Metal3 first, worst 8001.4" $(ANTENNA_CASES)/bare.log $(ANTENNA_CASES)/late.log
	grep "Ant.b_Metal3 first, worst 23[0-9]" $(ANTENNA_CASES)/over.log
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/early.gds tbd $(ANTENNA_CASES)/early > $(ANTENNA_CASES)/early.log 2>&1
	grep "^antenna_strict PASS: .* (0 stand" $(ANTENNA_CASES)/early.log
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/stands.gds tbd $(ANTENNA_CASES)/stands > $(ANTENNA_CASES)/stands.log 2>&1
	grep "^antenna_strict PASS: .* (1 stand" $(ANTENNA_CASES)/stands.log
	grep "Ant.b_Metal3 first, worst 21[0-9]" $(ANTENNA_CASES)/stands.log
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_CASES)/none.gds tbd $(ANTENNA_CASES)/none > $(ANTENNA_CASES)/none.log 2>&1
	grep "^antenna_strict FAIL: no layout" $(ANTENNA_CASES)/none.log

# sample bus, traceback step and lane drop, as the specification's known risks quote them
risk-figures:
	$(PYTHON) scripts/risk_figures.py $(SIGNOFF_OUT)

floorplan-final:
	$(call CHECK_FLOORPLAN,$(FINAL_DB),flow/config.mk)

# REGISTER ACTIVITY
# Share of the power window's cycles in which each register loads new data, by unit and group,
# from the workload run on RTL; tables in build/activity/.
register-activity:
	$(PYTHON) scripts/register_activity.py

# POWER BREAKDOWN
# Power by kind and unit of a placed, globally routed or final database (DB=...), from the
# workload's activity on its own netlist. SPEF=... reads extracted parasitics instead of the
# estimates. The results go to build/power/VARIANT_STAGE unless OUT names a folder.
POWER_SRAM_MODELS = $(VIEWS_SRAM)/verilog/$(VIEWS_SRAM_NAME).v $(VIEWS_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OUT ?= build/power/$(notdir $(patsubst %/,%,$(dir $(DB))))_$(basename $(notdir $(DB)))

power-breakdown:
	test -n "$(DB)"
	POWER_LIBERTY="$(VIEWS_LIBERTY_slow)" POWER_LIBERTY_FAST="$(VIEWS_LIBERTY_fast)" \
		POWER_SRAM_MODELS="$(POWER_SRAM_MODELS)" POWER_LAYER_RC=$(CURDIR)/flow/layer_rc.tcl \
		$(PYTHON) scripts/power_breakdown.py $(DB) $(OUT) --cores $(NUM_CORES) $(if $(SPEF),--spef $(SPEF))

# A database with one metric macro's clock left open must fail the workload. It takes one
# netlist build (about 7 minutes), so it runs outside CI.
POWER_FAULTS = build/checks/power_breakdown
test-power-breakdown:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	SOURCE_DB=$(PLACED_DB) TARGET_DB=$(POWER_FAULTS)/open_macro_clock.odb \
		openroad -no_init -no_splash -exit tests/cases/power_breakdown/break_db.tcl
	! $(MAKE) --no-print-directory power-breakdown DB=$(POWER_FAULTS)/open_macro_clock.odb OUT=$(POWER_FAULTS)/open_macro_clock \
		> $(POWER_FAULTS)/open_macro_clock.log 2>&1
	grep "^power_breakdown FAIL: .*BENCH" $(POWER_FAULTS)/open_macro_clock.log

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/gen_cases.py tests/cases

check-cases:
	rm -rf build/cases_check
	$(PYTHON) tests/gen_cases.py build/cases_check
	for file in build/cases_check/*.hex; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done
	test "$$(ls tests/cases/*.hex | wc -l)" -eq "$$(ls build/cases_check/*.hex | wc -l)"

clean: clean-flow
