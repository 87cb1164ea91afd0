DROP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DROP_FLOW)/../../coder/config.mk

# synthesis
export VERILOG_FILES = $(CODER_ROOT)/rtl/drop/coder/coder.sv \
  $(CODER_ROOT)/rtl/coder/coder_buffer.sv \
  $(CODER_ROOT)/rtl/coder/coder_pairs.sv \
  $(CODER_ROOT)/rtl/drop/coder/coder_tags.sv

# floorplan: the first version's die and core, which its flow sized at 65% utilization
export CORE_UTILIZATION =
export DIE_AREA = 0 0 57.618 57.618
export CORE_AREA = 1.026 1.08 56.592 56.43

# placement: every pin where the first version's flow put it
export PRE_IO_PLACEMENT_TCL = $(DROP_FLOW)/pins.tcl
export DROP_PINS = $(CODER_ROOT)/build/flow/coder-full/results/asap7/coder/full/3_2_place_iop.tcl

# repair: slews a fifth under the limit after placement, since on one build a
# net of 103 loads left there near the limit reached 0.38 ns at SS after
# routing (limit 0.32 ns)
export SLEW_MARGIN = 20


# constraints: the first version's and a fanout limit
export SDC_FILE = $(DROP_FLOW)/constraint.sdc
