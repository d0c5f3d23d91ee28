FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(LANES)),base,lanes$(LANES))
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/kano_grd/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/kano_grd/$(FLOW_VARIANT)

# the platform sets its own list, so ours goes on the command line; DFFHQx4 has no
# scan twin, and synthesis maps to LVT alone so that SLVT enters only where repair
# needs it
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES)

.PHONY: synth units floorplan check-sdc place check-floorplan flow-clean

synth:
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(MAKE) --no-print-directory units

units:
	python3 flow/units.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/units.csv \
	    | tee $(FLOW_REPORTS)/units.txt

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan
	$(MAKE) --no-print-directory check-sdc

check-sdc:
	$(ORFS) vars >/dev/null
	for mode in func shift; do FLOW_HOME=$(FLOW_HOME) \
	    CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_DESIGN=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/check_sdc.tcl > $(FLOW_LOGS)/2_check_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/2_check_sdc_$$mode.log; exit 1; }; \
	done

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' place

check-floorplan: place
	openroad -no_init -exit -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	    $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/kano_grd/$(FLOW_VARIANT)
