VIEWS := $(abspath .)
ROOT := $(abspath ../..)
REDO ?= $(ROOT)/flow/redo.sh

ifndef BLOCK
$(error BLOCK is not set)
endif
ifndef FLOW_HOME
$(error FLOW_HOME is not set)
endif

VARIANT ?= full
RESULTS ?= $(ROOT)/build/flow/$(BLOCK)-$(VARIANT)/results/asap7/$(BLOCK)/$(VARIANT)
drop := $(filter drop,$(VARIANT))
CONFIG ?= $(ROOT)/flow/$(if $(drop),drop/)$(BLOCK)/config.mk
OUT ?= $(ROOT)/build/views/$(BLOCK)-$(VARIANT)

# the partition's flow writes its stamp only after a finished run
FLOW_STAMP ?= $(ROOT)/build/flow/$(BLOCK)-$(VARIANT).stamp

ODB ?= $(RESULTS)/6_final.odb
SDC ?= $(RESULTS)/6_final.sdc
SPEF ?= $(RESULTS)/6_final.spef

SLEWS ?= 5 10 20 30 40 60 80 120 160 240 320
MODEL_SLEW ?= 40
MODEL_SLEWS ?= 5 10 20 40 80 160 320
BLOCKED_LAYERS ?= M1 M2 M3 M4 M5
FREE_LAYERS ?= M6 M7 M8 M9

# each corner's Liberty as the block's own flow read it
orfs_value = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) FLOW_VARIANT=$(VARIANT) VARIANT=$(VARIANT) print-$(1) | sed 's/^$(1)[ :=]*//')
libs_slow := $(call orfs_value,SLOW_LIB_FILES)
libs_fast := $(call orfs_value,FAST_LIB_FILES)
# the typical view, for signoff's typical corner only: the block's own flow
# ran at slow and fast, so its typical Liberty is the kit's TT set with the
# memories' one view
libs_typical := $(call orfs_value,TC_NLDM_LIB_FILES) $(filter %/fakeram7_256x32.lib %/fakeram7_128x64.lib,$(libs_slow))

# a netlist drop keeps the first version's abstract apart from the pins that
# flow/drop/BLOCK/pins.tcl moves
FIRST_LEF ?= $(ROOT)/build/views/$(BLOCK)-full/$(BLOCK).lef
MOVED_PINS_dmux := clk
moved_pins := $(MOVED_PINS_$(BLOCK))

session = VIEW_ODB=$(ODB) VIEW_SDC=$(SDC) VIEW_SPEF=$(SPEF) VIEW_WORK=$(OUT) VIEW_BLOCK=$(BLOCK)
openroad = openroad -exit -no_init -threads 1

.PHONY: all finished lef lib lib-slow lib-fast lib-typical latency latency-slow latency-fast check typical
all: check

finished:
	@test -z "$(FLOW_STAMP)" -o -f "$(FLOW_STAMP)" || \
	  { echo "views: $(BLOCK)-$(VARIANT) has no finished flow run ($(FLOW_STAMP) is missing)" >&2; exit 1; }

lef: finished
	@mkdir -p $(OUT)/logs $(OUT)/stamps
	@test -f $(OUT)/$(BLOCK).lef || rm -f $(OUT)/stamps/lef
	$(REDO) $(OUT)/stamps/lef $(ODB) $(VIEWS)/abstract.tcl "BLOCKED_LAYERS=$(BLOCKED_LAYERS)" -- \
	  sh -c 'VIEW_ODB=$(ODB) VIEW_BLOCKED_LAYERS="$(BLOCKED_LAYERS)" VIEW_OUT=$(OUT)/$(BLOCK).lef \
	    $(openroad) $(VIEWS)/abstract.tcl >$(OUT)/logs/lef.log 2>&1 || { tail -20 $(OUT)/logs/lef.log; exit 1; }'

lib: lib-slow lib-fast

lib-slow lib-fast lib-typical: lib-%: finished
	@mkdir -p $(OUT)/logs $(OUT)/stamps
	@test -f $(OUT)/$(BLOCK)_$*.lib || rm -f $(OUT)/stamps/lib-$*
	@test -n "$(libs_$*)" || { echo "views: $(CONFIG) gives no $* Liberty" >&2; exit 1; }
	$(REDO) $(OUT)/stamps/lib-$* $(ODB) $(SDC) $(SPEF) $(libs_$*) $(VIEWS)/load.tcl $(VIEWS)/liberty.tcl $(VIEWS)/model.tcl \
	  BLOCK=$(BLOCK) MODEL_SLEW=$(MODEL_SLEW) "MODEL_SLEWS=$(MODEL_SLEWS)" -- \
	  sh -c '$(session) VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" VIEW_MODEL_SLEW=$(MODEL_SLEW) \
	    VIEW_SLEWS="$(MODEL_SLEWS)" \
	    VIEW_OUT=$(OUT)/$(BLOCK)_$*.lib \
	    $(openroad) $(VIEWS)/model.tcl >$(OUT)/logs/lib-$*.log 2>&1 || { tail -20 $(OUT)/logs/lib-$*.log; exit 1; }'

latency-slow latency-fast: latency-%: finished
	@mkdir -p $(OUT)/logs $(OUT)/stamps
	@test -f $(OUT)/latency_$*.tcl || rm -f $(OUT)/stamps/latency-$*
	@test -n "$(libs_$*)" || { echo "views: $(CONFIG) gives no $* Liberty" >&2; exit 1; }
	$(REDO) $(OUT)/stamps/latency-$* $(ODB) $(SDC) $(SPEF) $(libs_$*) $(VIEWS)/load.tcl $(VIEWS)/latency.tcl \
	  "SLEWS=$(SLEWS)" -- \
	  sh -c '$(session) VIEW_CORNER=$* VIEW_LIBS="$(libs_$*)" VIEW_SLEWS="$(SLEWS)" \
	    VIEW_OUT=$(OUT)/latency_$*.tcl \
	    $(openroad) $(VIEWS)/latency.tcl >$(OUT)/logs/latency-$*.log 2>&1 || { tail -20 $(OUT)/logs/latency-$*.log; exit 1; }'

latency: latency-slow latency-fast
	@test -f $(OUT)/latency.json || rm -f $(OUT)/stamps/latency
	$(REDO) $(OUT)/stamps/latency $(OUT)/latency_slow.tcl $(OUT)/latency_fast.tcl $(VIEWS)/latency_json.tcl \
	  BLOCK=$(BLOCK) -- tclsh $(VIEWS)/latency_json.tcl $(BLOCK) $(OUT)/latency.json \
	  $(OUT)/latency_slow.tcl $(OUT)/latency_fast.tcl

check: lef lib latency
	tclsh $(VIEWS)/check.tcl latency $(OUT)/latency.json $(BLOCK)
	tclsh $(VIEWS)/check.tcl lib $(OUT)/$(BLOCK)_slow.lib $(BLOCK) $(OUT)/latency.json slow $(MODEL_SLEW)
	tclsh $(VIEWS)/check.tcl lib $(OUT)/$(BLOCK)_fast.lib $(BLOCK) $(OUT)/latency.json fast $(MODEL_SLEW)
	tclsh $(VIEWS)/check.tcl corners $(OUT)/$(BLOCK)_slow.lib $(BLOCK) $(OUT)/$(BLOCK)_fast.lib
	tclsh $(VIEWS)/check.tcl lef $(OUT)/$(BLOCK).lef $(BLOCK) "$(BLOCKED_LAYERS)" "$(FREE_LAYERS)"
	$(if $(drop),tclsh $(VIEWS)/check.tcl footprint $(OUT)/$(BLOCK).lef $(BLOCK) $(FIRST_LEF) "$(moved_pins)")

# a typical view, written in a session of its own like the others, and
# ordered between the slow and fast ones
typical: lef lib-typical
	tclsh $(VIEWS)/check.tcl corners $(OUT)/$(BLOCK)_slow.lib $(BLOCK) $(OUT)/$(BLOCK)_typical.lib
	tclsh $(VIEWS)/check.tcl corners $(OUT)/$(BLOCK)_typical.lib $(BLOCK) $(OUT)/$(BLOCK)_fast.lib

print-%:
	@echo $($*)
