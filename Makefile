include flow/flow.mk

PYTHON ?= /usr/bin/python3
CONFIG = signoff/kano_grd.toml

.PHONY: ci model-test cases-check own-tests function early

# the checks run on every landing
ci: model-test cases-check own-tests function check-floorplan early

model-test:
	$(PYTHON) -m pytest -q model

# the bench's vectors must be what the model gives today
cases-check:
	rm -rf build/cases_check
	$(PYTHON) tests/cases/gen_cases.py --out build/cases_check > /dev/null
	diff -r -q -x '*.py' -x __pycache__ build/cases_check tests/cases

own-tests:
	bash tests/accum/run.sh
	bash tests/latency/run.sh
	bash tests/fourstate/run.sh
	$(PYTHON) tests/lanes4/run.py

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early
