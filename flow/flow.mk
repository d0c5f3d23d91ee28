FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(LANES)),base,lanes$(LANES))
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/kano_grd/$(FLOW_VARIANT)
DESIGN_JSON ?= $(CURDIR)/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# the platform sets its own list, so ours goes on the command line; DFFHQx4 has no
# scan twin. Synthesis maps to LVT alone and placement may add RVT, so SLVT is kept
# for timing repair after the clock tree, within a quarter of the cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
PLACE_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# stages are run by their do- targets, so ORFS never reruns an earlier stage with
# this stage's settings; the dependencies below decide what is out of date
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) DESIGN_JSON=$(DESIGN_JSON)

# A stage is out of date when the hash of its inputs differs from the one written
# when it last finished; file dates are not used, because build/ may be restored
# under a fresh checkout. Each hash takes in the hash of the stage before it, and
# the stage settings given on the ORFS command line.
STAMPS = $(FLOW_RESULTS)/stamps
input_hash = $(shell { sha256sum $(1); echo '$(2)'; } 2>&1 | sha256sum | cut -c1-16)
stale = $(if $(and $(wildcard $(2)),$(filter $(1),$(shell cat $(STAMPS)/$(notdir $(2)).sha256 2>/dev/null))),,FORCE)
finished = mkdir -p $(STAMPS) && echo $(1) > $(STAMPS)/$(notdir $(2)).sha256

SYNTH_HASH := $(call input_hash,$(RTL_FILES) design.json flow/kano_clock_gate.v flow/config.mk flow/units.py constraints/func.sdc,$(SYNTH_DONT_USE) $(LANES))
FLOORPLAN_HASH := $(call input_hash,constraints/shift.sdc flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/supply_pins.tcl flow/check_supply.tcl flow/check_sdc.tcl,$(SYNTH_HASH) $(PLACE_DONT_USE))
PLACE_HASH := $(call input_hash,flow/resize.tcl flow/spares.tcl flow/placed_timing.tcl flow/scan_chains.tcl,$(FLOORPLAN_HASH))
CTS_HASH := $(call input_hash,flow/cts_before.tcl flow/cts_after.tcl flow/scan_order.tcl,$(PLACE_HASH) $(DONT_USE))
# repair on global-route parasitics over-fixes slew and setup: routed slews have come
# out up to 14% over those it saw, and setup at a port-fed clock gate 8.9 ps short
ROUTE_SETTINGS = SLEW_MARGIN=20 SETUP_SLACK_MARGIN=10
ROUTE_HASH := $(call input_hash,flow/global_route_before.tcl flow/global_route_after.tcl,$(CTS_HASH) $(DONT_USE) $(ROUTE_SETTINGS))
FINISH_HASH := $(call input_hash,flow/final_report_before.tcl flow/eco.tcl,$(ROUTE_HASH))

.PHONY: synth floorplan place cts route finish check-floorplan flow-clean FORCE
FORCE:

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(call stale,$(SYNTH_HASH),$(FLOW_RESULTS)/1_synth.odb)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/units.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/units.csv \
	    | tee $(FLOW_REPORTS)/units.txt
	$(call finished,$(SYNTH_HASH),$@)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(call stale,$(FLOORPLAN_HASH),$(FLOW_RESULTS)/2_floorplan.odb) | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-floorplan
	$(ORFS) vars >/dev/null
	for mode in func shift; do \
	    FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_DESIGN=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/check_sdc.tcl > $(FLOW_LOGS)/2_check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/2_check_sdc_$$mode.log; rm -f $@; exit 1; }; \
	done
	$(call finished,$(FLOORPLAN_HASH),$@)

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(call stale,$(PLACE_HASH),$(FLOW_RESULTS)/3_place.odb) | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-place
	$(call finished,$(PLACE_HASH),$@)

# SLVT is free from the clock tree on, for timing repair within the quarter
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(call stale,$(CTS_HASH),$(FLOW_RESULTS)/4_cts.odb) | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts
	for corner in slow typical fast; do \
	    CLOCK_REPORT_DB=$@ CLOCK_REPORT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(FLOW_REPORTS)/4_clock_$$corner.rpt 2>&1; \
	    grep '^clock_report' $(FLOW_REPORTS)/4_clock_$$corner.rpt; \
	done
	$(call finished,$(CTS_HASH),$@)

route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(call stale,$(ROUTE_HASH),$(FLOW_RESULTS)/5_route.odb) | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' $(ROUTE_SETTINGS) do-route
	$(call finished,$(ROUTE_HASH),$@)

finish: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(call stale,$(FINISH_HASH),$(FLOW_RESULTS)/6_final.gds) | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	$(call finished,$(FINISH_HASH),$@)

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -no_init -exit -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	    $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/kano_grd/$(FLOW_VARIANT)
