SIGNOFF_CONFIG := signoff/tbd.toml
PYTHON ?= python3

.PHONY: test bench mutants cases check-cases model-test early signoff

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
