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

.PHONY: synth floorplan place check-floorplan flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) flow/kano_clock_gate.v flow/config.mk constraints/func.sdc
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/units.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/units.csv \
	    | tee $(FLOW_REPORTS)/units.txt

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb constraints/shift.sdc \
	    flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/check_supply.tcl flow/check_sdc.tcl
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-floorplan
	$(ORFS) vars >/dev/null
	for mode in func shift; do \
	    FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_DESIGN=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/check_sdc.tcl > $(FLOW_LOGS)/2_check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/2_check_sdc_$$mode.log; rm -f $@; exit 1; }; \
	done

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/resize.tcl flow/placed_timing.tcl
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-place

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -no_init -exit -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	    $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/kano_grd/$(FLOW_VARIANT)
