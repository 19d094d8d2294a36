FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = siquijor_ifs
export DESIGN_NICKNAME = siquijor_ifs
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(FLOW_DIR)/siquijor_ifs.sdc
export IFS_FUNC_SDC = $(PROJECT_ROOT)/constraints/siquijor_ifs_func.sdc
export IFS_FLOW_DIR = $(FLOW_DIR)

MACRO_NAMES = fakeregfile_128x64 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# LVT first, so flops and clock buffers are LVT. RVT stays in because the RTL
# instantiates ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_HIERARCHICAL ?= 0
# The stock adder map (FAx1, HAxp5) is slower than what ABC builds here.
export ADDER_MAP_FILE =

# FLOORPLAN
# A 3:2 die of 168.48 x 112.32 um, fixed at RTL freeze. The core of 3080
# sites by 408 rows (166.32 x 110.16 um) lies 1.08 um inside it for the pins.
export DIE_AREA = 0 0 168.480 112.320
export CORE_AREA = 1.080 1.080 167.400 111.240
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# After the timing-driven placement, whose remove_buffers would take the tree
# apart again.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# CLOCK TREE
export IFS_FLOW_SDC = $(FLOW_DIR)/siquijor_ifs.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# SIGNAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export GDS_ALLOW_EMPTY = fake.*
