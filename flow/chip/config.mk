export DESIGN_NAME     = chip
export DESIGN_NICKNAME = chip
export PLATFORM        = asap7

CHIP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_ROOT := $(abspath $(CHIP_DIR)/../..)
ARR ?= reduced

ifeq ($(ARR),first)
PARTITION_VARIANT = full
export VERILOG_TOP_PARAMS = TILES 4 CODERS 2 LANES 4
else ifeq ($(ARR),second)
PARTITION_VARIANT = full
export VERILOG_TOP_PARAMS = TILES 3 CODERS 4 LANES 4
else ifeq ($(ARR),reduced)
PARTITION_VARIANT = reduced
export VERILOG_TOP_PARAMS = TILES 4 CODERS 2 LANES 1
else
$(error ARR must be first, second or reduced)
endif

VIEWS ?= $(CHIP_ROOT)/build/views
PARTITION_LEFS = $(foreach p,tile coder dmux,$(VIEWS)/$(p)-$(PARTITION_VARIANT)/$(p).lef)
PARTITION_SLOW = $(foreach p,tile coder dmux,$(VIEWS)/$(p)-$(PARTITION_VARIANT)/$(p)_slow.lib)
PARTITION_FAST = $(foreach p,tile coder dmux,$(VIEWS)/$(p)-$(PARTITION_VARIANT)/$(p)_fast.lib)
MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis: partitions and memory are black boxes read from their views
# Their RTL stays out, because the front end would hand each black box the
# module's local parameters, which its Liberty cell does not have.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CHIP_ROOT)/rtl/chip/chip.sv $(CHIP_ROOT)/rtl/chip/chip_stage.sv
export SYNTH_CANONICALIZE_TCL = $(CHIP_DIR)/names.tcl
export SDC_FILE = $(CHIP_DIR)/func.sdc
export CHIP_SDC = $(CHIP_DIR)/func.sdc
export CLOCK_PERIOD_PS ?= 750
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PARTITION_LEFS) $(MEMORY_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW) $(MEMORY_LIB)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW) $(MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST) $(MEMORY_LIB)

# floorplan, from the geometry script
CHIP_BUILD ?= $(CHIP_ROOT)/build/chip/$(ARR)
include $(CHIP_BUILD)/geometry.mk
export CHIP_GEOMETRY = $(CHIP_BUILD)/geometry.tcl
export PRE_FLOORPLAN_TCL = $(CHIP_DIR)/dont_touch.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_DIR)/macros.tcl
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHIP_DIR)/cells.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(CHIP_DIR)/pins.tcl
# the top grid has M5 straps up to the top edge, so pins there go on M3
export IO_PLACER_V = M3
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(CHIP_DIR)/hold_nets.tcl
