export DESIGN_NAME     = coder
export DESIGN_NICKNAME = coder
export PLATFORM        = asap7

CODER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CODER_ROOT := $(abspath $(CODER_FLOW)/../..)
VARIANT ?= full

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CODER_ROOT)/rtl/coder/coder.sv \
  $(CODER_ROOT)/rtl/coder/coder_buffer.sv \
  $(CODER_ROOT)/rtl/coder/coder_pairs.sv \
  $(CODER_ROOT)/rtl/coder/coder_tags.sv
ifeq ($(VARIANT),reduced)
export VERILOG_TOP_PARAMS = LANES 1
else
export VERILOG_TOP_PARAMS = LANES 4
endif
export SDC_FILE  = $(CODER_FLOW)/constraint.sdc
export CODER_SDC = $(CODER_FLOW)/constraint.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# floorplan: the reduced core is made taller so that the 42 um memories fit
export CORE_UTILIZATION = 65
ifeq ($(VARIANT),reduced)
export CORE_ASPECT_RATIO = 1.6
else
export CORE_ASPECT_RATIO = 1
endif
export CORE_MARGIN = 1
export MACRO_PLACEMENT_TCL = $(CODER_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(CODER_ROOT)/flow/common/partition_pdn.tcl

# placement
export PLACE_DENSITY = 0.72
export PRE_IO_PLACEMENT_TCL = $(CODER_FLOW)/pins.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CODER_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export MAX_ROUTING_LAYER = M5
