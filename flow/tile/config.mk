export DESIGN_NAME     = tile
export DESIGN_NICKNAME = tile
export PLATFORM        = asap7

TILE_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_DIR)/../..)
VARIANT   ?= full

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_ROOT)/rtl/tile/tile.sv $(TILE_ROOT)/rtl/tile/tile_lane.sv \
  $(TILE_ROOT)/rtl/tile/tile_queue.sv
ifeq ($(VARIANT),reduced)
export VERILOG_TOP_PARAMS = LANES 1
else
export VERILOG_TOP_PARAMS = LANES 4
endif
export SDC_FILE = $(TILE_DIR)/constraint.sdc
export TILE_SDC = $(TILE_DIR)/constraint.sdc
export CORNER = WC

# the multipliers set the clock: map adders through abc, with low Vt allowed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.72
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
# the macro placer still checks a fixed memory with its halo against the reduced core of 50 um
ifeq ($(VARIANT),reduced)
export MACRO_PLACE_HALO = 2 2
endif
export PDN_TCL = $(TILE_ROOT)/flow/common/partition_pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TILE_DIR)/pins.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MAX_ROUTING_LAYER = M5
export SKIP_REPORT_METRICS = 1
