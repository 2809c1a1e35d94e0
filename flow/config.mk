# Irwell-OPC ORFS configuration

# Design
export DESIGN_NAME = irwell_opc
export DESIGN_NICKNAME = irwell_opc
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export SDC_FILE = $(PROJECT_ROOT)/constraints/irwell_opc.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL ?= 0

# Floorplan
export FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export TIE_SEPARATION = 4

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Repair
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS ?= 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export IRWELL_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
