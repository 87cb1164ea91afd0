ROOT := $(abspath ../..)
REDO := $(ROOT)/flow/redo.sh
ARR ?= reduced
RUN ?= base
CORES ?= 2
BUILD := $(ROOT)/build/chip/$(ARR)
CHIP := $(abspath .)

ifndef FLOW_HOME
$(error FLOW_HOME is not set)
endif

ifeq ($(ARR),reduced)
PARTITION_VARIANT := reduced
else
PARTITION_VARIANT := full
endif
VIEWS_DIR ?= $(ROOT)/build/views
VIEWS := $(foreach p,tile coder dmux,$(VIEWS_DIR)/$(p)-$(PARTITION_VARIANT))
VIEW_FILES := $(foreach v,$(VIEWS),$(foreach p,$(firstword $(subst -, ,$(notdir $(v)))),\
  $(v)/$(p).lef $(v)/$(p)_slow.lib $(v)/$(p)_fast.lib $(v)/latency.json))
MEMORY_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

PLACE_SOURCES := $(addprefix $(CHIP)/,config.mk geometry.tcl names.tcl dont_touch.tcl macros.tcl \
  pdn.tcl cells.tcl pins.tcl hold_nets.tcl func.sdc)

WORK := $(BUILD)/orfs
RESULTS := $(WORK)/results/asap7/chip/$(ARR)
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHIP)/config.mk WORK_HOME=$(WORK) \
  FLOW_VARIANT=$(ARR) ARR=$(ARR) VIEWS=$(VIEWS_DIR) NUM_CORES=$(CORES)

.PHONY: place baseline geometry views-present picture
place: $(BUILD)/3_place.odb

views-present:
	@for f in $(VIEW_FILES); do test -f $$f || { echo "chip: missing view $$f" >&2; exit 1; }; done

geometry: views-present
	@mkdir -p $(BUILD)
	tclsh $(CHIP)/geometry.tcl $(ARR) $(BUILD) $(filter %.lef,$(VIEW_FILES)) $(MEMORY_LEF)

# synthesis to placement, redone from scratch when a source, view or setting changes
$(BUILD)/3_place.odb: geometry FORCE
	$(REDO) $(BUILD)/place.stamp $(ROOT)/rtl/chip \
	  $(PLACE_SOURCES) $(VIEW_FILES) ARR=$(ARR) -- \
	  sh -c 'rm -rf $(WORK) && $(orfs) place && cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BUILD)/'

# post-placement flow with the stock tree builder, one folder a run
baseline: place
	@mkdir -p $(BUILD)/$(RUN)
	$(REDO) $(BUILD)/$(RUN)/finish.stamp $(BUILD)/3_place.odb $(CHIP)/finish.tcl $(CHIP)/session.tcl $(CHIP)/corner_hold.tcl \
	  $(CHIP)/route.tcl $(CHIP)/layer_rc.tcl $(CHIP)/func.sdc $(CHIP)/half.sdc \
	  $(VIEW_FILES) ARR=$(ARR) CTS=stock -- \
	  sh -c 'cd $(BUILD)/$(RUN) && CHIP_ARR=$(ARR) CHIP_CTS=stock CHIP_OUT=$(BUILD)/$(RUN) \
	    CHIP_PLACED=$(BUILD)/3_place.odb CHIP_VIEWS="$(VIEWS)" CHIP_FLOW=$(CHIP) \
	    openroad -exit -no_init -threads $(CORES) $(CHIP)/finish.tcl >$(BUILD)/$(RUN)/finish.log 2>&1 \
	    || { tail -30 $(BUILD)/$(RUN)/finish.log; exit 1; }'
	for corner in slow fast; do \
	  CHIP_OUT=$(BUILD)/$(RUN) CHIP_CORNER=$$corner CHIP_VIEWS="$(VIEWS)" CHIP_FLOW=$(CHIP) \
	    openroad -exit -no_init $(CHIP)/report.tcl >$(BUILD)/$(RUN)/report_$$corner.txt 2>&1 \
	    || { tail -20 $(BUILD)/$(RUN)/report_$$corner.txt; exit 1; }; \
	done

FORCE:

# placement picture for the documents
picture: place
	CHIP_ODB=$(BUILD)/3_place.odb CHIP_BOXES=$(BUILD)/boxes.txt \
	  openroad -exit -no_init $(CHIP)/boxes.tcl >$(BUILD)/boxes.log 2>&1
	$(PYTHON_EXE) $(CHIP)/picture.py $(BUILD)/boxes.txt $(ROOT)/doc/chip-$(ARR)-placement.png
