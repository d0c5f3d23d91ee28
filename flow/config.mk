FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = asap7
export DESIGN_NAME = kano_grd
export DESIGN_NICKNAME = kano_grd

# sources
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_FILES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_FILES = $(filter-out %/kano_clock_gate.sv,$(RTL_FILES)) $(FLOW_DIR)/kano_clock_gate.v
export SYNTH_HDL_FRONTEND = slang
LANES ?= 8
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef $(MACRO_VIEWS)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT; synthesis maps
# to LVT alone (flow.mk), so RVT and SLVT enter only through timing repair
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
# the outline is a 209.304 x 104.76 um core with a 69.768 x 41.85 um notch at
# its north-east corner, on a 1.08 um margin; the die notch matches the core notch
export DIE_AREA = 0 0 211.464 0 211.464 65.07 141.696 65.07 141.696 106.92 0 106.92
export CORE_AREA = 1.08 1.08 210.384 1.08 210.384 63.99 140.616 63.99 140.616 105.84 1.08 105.84
export NOTCH_AREA = 141.696 65.07 211.464 106.92
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_timing.tcl

# clock tree
# the stock repair after the tree reads the placement SDC, whose port budgets count
# from ideal clocks; cts_after.tcl reads the SDC again with the tree built and repairs
export PRE_CTS_TCL = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
export KANO_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_after.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_before.tcl

# reports
# the project's own timing report replaces the stock metrics at each stage
export SKIP_REPORT_METRICS = 1
