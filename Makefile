SIGNOFF_CONFIG := signoff/tbd.toml
PYTHON ?= python3

.PHONY: clean test test-function test-flow bench mutants cases check-cases model-test early four-state script-faults signoff

# CI
# Function checks and the flow run side by side; each step's log is in build/ci/.
CI_STEPS_FUNCTION = model-test check-cases function-signoff four-state script-faults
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
