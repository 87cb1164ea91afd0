export DESIGN_NAME     = dmux
export DESIGN_NICKNAME = dmux
export PLATFORM        = asap7

DMUX_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DMUX_ROOT := $(abspath $(DMUX_DIR)/../..)
VARIANT ?= full

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(DMUX_ROOT)/rtl/dmux/dmux.sv $(DMUX_ROOT)/rtl/dmux/dmux_input.sv
ifeq ($(VARIANT),reduced)
export VERILOG_TOP_PARAMS = LANES 1
else
export VERILOG_TOP_PARAMS = LANES 4
endif
export SDC_FILE = $(DMUX_DIR)/constraint.sdc
export DMUX_SDC = $(DMUX_DIR)/constraint.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1.2
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY = 0.70
export MACRO_PLACEMENT_TCL = $(DMUX_DIR)/macros.tcl
export PDN_TCL = $(DMUX_ROOT)/flow/common/partition_pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(DMUX_DIR)/pins.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DMUX_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
export MAX_ROUTING_LAYER = M5
export SKIP_REPORT_METRICS = 0
