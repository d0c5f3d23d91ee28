include flow/flow.mk

PYTHON ?= /usr/bin/python3
# KLayout's Python module is in the EDA tools' own interpreter
PYTHON_EXE ?= python3
CONFIG = signoff/kano_grd.toml

.PHONY: ci model-test cases-check own-tests macro-clock function early measure-faults scan-order spares eco-function eco-mutants signoff signoff-checks handoff readback-fault

# the checks run on every landing
ci: model-test cases-check own-tests function eco-function check-floorplan measure-faults scan-order spares early

model-test:
	$(PYTHON) -m pytest -q model

# the bench's vectors must be what the model gives today
cases-check:
	rm -rf build/cases_check
	$(PYTHON) tests/cases/gen_cases.py --out build/cases_check > /dev/null
	diff -r -q -x '*.py' -x __pycache__ -x power build/cases_check tests/cases

own-tests:
	bash tests/accum/run.sh
	bash tests/latency/run.sh
	bash tests/fourstate/run.sh
	$(PYTHON) tests/lanes4/run.py
	bash tests/macroclock/run.sh
	bash tests/macroclock/bad_table_gate.sh
	bash tests/crossreset/run.sh
	bash tests/crossreset/bad_acknowledge.sh

# every macro access has its clock edge, and a table gate on the fetch stage's valid bit is seen to miss
macro-clock:
	bash tests/macroclock/run.sh
	bash tests/macroclock/bad_table_gate.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# each measurement script is seen to report a miss on a bad input
measure-faults: place
	bash tests/measure/run.sh $(FLOW_RESULTS)/3_place.odb build/measure_faults

# the clock-tree stage's scan re-stitch on the placed block passes its chain
# check, and that check stops on four broken stitches
scan-order: place
	bash tests/scan_order/run.sh $(FLOW_RESULTS)/3_place.odb build/scan_order

# the spare islands on the placed block pass their own check, which is seen to
# fail on bad copies (an island removed, an input left open and others)
spares: place
	bash tests/spares/run.sh $(FLOW_RESULTS)/3_place.odb build/spares

# release 1.3.1's change as a patch on a copy (eco/): the counter test passes on
# the patched RTL and fails, on the hold checks alone, on the checkout's frozen
# RTL; the patched model's tests pass; the locked bench passes on the patched
# design through the ECO's sign-off configuration
ECO_DESIGN = build/eco/design
eco-function:
	bash eco/apply.sh $(ECO_DESIGN)
	BUILD=$(CURDIR)/build/eco/tests bash eco/tests/run.sh rtl
	BUILD=$(CURDIR)/build/eco/tests bash eco/tests/run.sh frozen
	cd $(ECO_DESIGN) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	signoff run signoff/kano_grd_eco.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/eco_function

# the counter test on mutants of the new term, none of which the locked bench
# reaches (eco/tests/mutants.sh); outside CI
eco-mutants:
	BUILD=$(CURDIR)/build/eco/mutants bash eco/tests/mutants.sh

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# a clean rebuild to GDS, then sign-off and the project's own measurements;
# it takes hours and runs outside CI, and every check runs even after a miss
# (signoff-checks alone runs them on the block as built; RECORD=--record renews
# runs/signoff.csv)
SIGNOFF_OUT = build/signoff/full
RECORD ?=
signoff:
	$(MAKE) flow-clean
	$(MAKE) finish
	$(MAKE) signoff-checks

signoff-checks: finish handoff
	failed=""; \
	signoff run $(CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(RECORD) || failed="$$failed signoff"; \
	$(MAKE) readback-fault || failed="$$failed readback_fault"; \
	$(PYTHON) scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v --out build/scan_shift || failed="$$failed scan_shift"; \
	mkdir -p $(HANDOFF)/reports; \
	for corner in slow typical fast; do \
	    CLOCK_REPORT_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    CLOCK_REPORT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(HANDOFF)/reports/clock_$$corner.txt \
	    || failed="$$failed clock_report_$$corner"; \
	    cat $(HANDOFF)/reports/clock_$$corner.txt; \
	done; \
	openroad -python -no_init -exit -threads $(NUM_CORES) scripts/gated_share.py $(FLOW_RESULTS)/6_final.odb || failed="$$failed gated_share"; \
	openroad -python -no_init -exit -threads $(NUM_CORES) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.odb || failed="$$failed slvt_share"; \
	openroad -python -no_init -exit -threads $(NUM_CORES) scripts/check_spares.py $(FLOW_RESULTS)/6_final.odb \
	    > $(HANDOFF)/reports/spares.txt 2>&1 || failed="$$failed check_spares"; \
	grep '^check_spares' $(HANDOFF)/reports/spares.txt; \
	openroad -python -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.py \
	    $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/6_final.odb flow/config.mk || failed="$$failed check_floorplan"; \
	for load in full quarter idle; do \
	    workload=test=workload; [ $$load = full ] || workload=test=$$load; \
	    signoff run $(CONFIG) --only power -D workload=$$workload -j $(NUM_CORES) --out build/signoff/power_$$load \
	    || failed="$$failed power_$$load"; \
	done; \
	$(PYTHON) scripts/power_ratios.py build/signoff/power_full/report.json \
	    build/signoff/power_quarter/report.json build/signoff/power_idle/report.json \
	    > $(HANDOFF)/reports/power.txt || failed="$$failed power_ratios"; \
	cat $(HANDOFF)/reports/power.txt; \
	for load in full quarter idle; do \
	    cp build/signoff/power_$$load/power/instances.tsv $(HANDOFF)/reports/power_instances_$$load.tsv || failed="$$failed power_report_$$load"; \
	done; \
	for mode in func shift; do for corner in SS TT FF; do for check in setup hold; do \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/$$check.rpt $(HANDOFF)/reports/$${check}_$${mode}_$$corner.rpt \
	    || failed="$$failed timing_report_$${mode}_$$corner"; \
	done; done; done; \
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.odb runs/routed.png; \
	$(PYTHON) scripts/congestion_picture.py $(FLOW_RESULTS)/route.guide runs/congestion.png || failed="$$failed congestion_picture"; \
	if [ -n "$$failed" ]; then echo "signoff: missed:$$failed"; exit 1; fi

# views for chip integration: GDS, abstract, netlist, parasitics, and per corner the
# stand-alone constraints by mode and a timing model, each corner in sessions of its own
# (with several corners loaded the fast model takes slow delays); the LEF and models are
# committed in views/ and sign-off holds them to these
HANDOFF = build/handoff
handoff: finish
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	pids=""; \
	for corner in slow typical fast; do \
	    bash scripts/handoff.sh $(FLOW_RESULTS) $(HANDOFF) $$corner 2 > $(HANDOFF)/handoff_$$corner.txt 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(HANDOFF)/handoff_slow.txt $(HANDOFF)/handoff_typical.txt $(HANDOFF)/handoff_fast.txt; \
	[ $$failed -eq 0 ]
	# the models moved to flat timing and read back once every corner is written, since
	# the slow session writes the abstract
	pids=""; \
	for corner in slow typical fast; do \
	    HANDOFF_OUT=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_STEP=shift FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 2 scripts/handoff.tcl > $(HANDOFF)/logs/shift_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow typical fast; do grep '^handoff' $(HANDOFF)/logs/shift_$$corner.log; done; \
	[ $$failed -eq 0 ]
	pids=""; \
	for corner in slow typical fast; do \
	    READBACK_VIEWS=$(HANDOFF) READBACK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 2 scripts/handoff_readback.tcl > $(HANDOFF)/logs/readback_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow typical fast; do sed -n '/^readback/,$$p' $(HANDOFF)/logs/readback_$$corner.log; done; \
	[ $$failed -eq 0 ]
	rm -f $(HANDOFF)/*.raw.lib
	# each chain's shift order, traced from the final netlist, since the order
	# follows the clock tree and not the placement
	SCAN_CHAIN_DB=$(FLOW_RESULTS)/6_final.odb SCAN_CHAIN_OUT=$(HANDOFF)/kano_grd_scan_chains.txt \
	    openroad -no_init -exit -threads 1 scripts/scan_chain_list.tcl > $(HANDOFF)/logs/scan_chains.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/scan_chains.log; exit 1; }
	grep '^scan_chain_list' $(HANDOFF)/logs/scan_chains.log
	# the spare cells of the final database, free or used
	openroad -python -no_init -exit -threads 1 scripts/spare_list.py $(FLOW_RESULTS)/6_final.odb \
	    $(HANDOFF)/kano_grd_spares.txt > $(HANDOFF)/logs/spare_list.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/spare_list.log; exit 1; }
	grep '^spare_list' $(HANDOFF)/logs/spare_list.log
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/kano_grd.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/kano_grd.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/kano_grd.spef
	ls -l $(HANDOFF)

# the read-back must report a miss on release 1.0's models, which left the block's
# derates out of their arcs (one library each, read as late and early)
OPTIMISTIC_MODELS = 5cb3eb3
readback-fault:
	rm -rf build/readback_fault
	mkdir -p build/readback_fault
	failed=""; \
	for corner in slow:SS typical:TT fast:FF; do \
	    name=$${corner%:*}; process=$${corner#*:}; \
	    git show $(OPTIMISTIC_MODELS):views/kano_grd_$$process.lib > build/readback_fault/late_$$process.lib || exit 1; \
	    sed 's/^library (kano_grd_$$process)/library (kano_grd_$${process}_early)/' build/readback_fault/late_$$process.lib \
	        > build/readback_fault/early_$$process.lib; \
	    READBACK_VIEWS=$(HANDOFF) READBACK_CORNER=$$name READBACK_OUT=build/readback_fault \
	    READBACK_LATE=build/readback_fault/late_$$process.lib READBACK_EARLY=build/readback_fault/early_$$process.lib \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2 scripts/handoff_readback.tcl \
	        > build/readback_fault/readback_$$name.log 2>&1; \
	    status=$$?; \
	    grep -E '^readback: (MISS|$$process)' build/readback_fault/readback_$$name.log | tail -4; \
	    if [ $$status -eq 1 ]; then echo "readback-fault: $$process models of $(OPTIMISTIC_MODELS) missed, as they must"; \
	    else echo "readback-fault: FAIL $$process read-back exited $$status on $(OPTIMISTIC_MODELS)'s models (1 wanted)"; failed="$$failed $$process"; fi; \
	done; \
	[ -z "$$failed" ]
