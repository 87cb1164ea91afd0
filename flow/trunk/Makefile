ROOT := $(abspath ../..)
REDO := $(ROOT)/flow/redo.sh
ARR ?= reduced
RUN ?= trunk
BASE ?= base
CORES ?= 2
BUILD := $(ROOT)/build/chip/$(ARR)
OUT := $(BUILD)/$(RUN)
CHIP := $(ROOT)/flow/chip
TRUNK := $(abspath .)
ENGINE_TARGET := $(ROOT)/build/engine
ENGINE := $(ENGINE_TARGET)/release/calamansi-cts

ifndef FLOW_HOME
$(error FLOW_HOME is not set)
endif

include $(CHIP)/views.mk
TRUNK_ENV := TRUNK_VIEWS="$(VIEWS)" CLOCK_PERIOD_PS=$(or $(CLOCK_PERIOD_PS),750)
OPENROAD := openroad -exit -no_init -no_splash -threads $(CORES)

.PHONY: engine bundle trunk check-trunk measure-base measure-trunk refine check-refine picture
engine:
	CARGO_TARGET_DIR=$(ENGINE_TARGET) cargo build --release --quiet --manifest-path $(ROOT)/engine/Cargo.toml

# bundle of the frozen placement, shared by both flows' measurements
bundle:
	@test -f $(BUILD)/3_place.odb || { echo "trunk: no placement, run make -C flow/chip place ARR=$(ARR)" >&2; exit 1; }
	$(REDO) $(BUILD)/bundle.stamp $(BUILD)/3_place.odb $(ROOT)/tcl $(TRUNK) $(CHIP)/func.sdc $(CHIP)/half.sdc \
	  $(VIEW_FILES) -- sh -c '$(TRUNK_ENV) TRUNK_DB=$(BUILD)/3_place.odb TRUNK_BUNDLE=$(BUILD)/bundle \
	  $(OPENROAD) $(TRUNK)/export.tcl >$(BUILD)/bundle.log 2>&1 || { tail -30 $(BUILD)/bundle.log; exit 1; }'

# engine build, then the shared post-placement flow with the engine's trunk;
# ENGINE_OPTIONS passes build options such as --register-window
trunk: engine bundle
	rm -rf $(OUT) && mkdir -p $(OUT)
	$(ENGINE) build --bundle $(BUILD)/bundle --out $(OUT)/engine $(ENGINE_OPTIONS) >$(OUT)/engine.log 2>&1; \
	  status=$$?; cat $(OUT)/engine/report.txt 2>/dev/null || tail -30 $(OUT)/engine.log; \
	  test $$status -le 1
	cd $(OUT) && $(TRUNK_ENV) CHIP_ARR=$(ARR) CHIP_CTS=calamansi CHIP_OUT=$(OUT) \
	  CHIP_PLACED=$(BUILD)/3_place.odb CHIP_VIEWS="$(VIEWS)" CHIP_FLOW=$(CHIP) \
	  CHIP_CTS_HOOK=$(TRUNK)/cts_hook.tcl CHIP_GUIDE_HOOK=$(TRUNK)/guide_hook.tcl \
	  TRUNK_CHANGES=$(OUT)/engine/changes.txt TRUNK_TREE=$(OUT)/engine/tree.json TRUNK_BUNDLE=$(BUILD)/bundle \
	  $(OPENROAD) $(CHIP)/finish.tcl >$(OUT)/finish.log 2>&1 || { tail -30 $(OUT)/finish.log; exit 1; }
	$(MAKE) -C $(CHIP) close ARR=$(ARR) RUN=$(RUN)
	$(MAKE) measure-trunk

# the routed trunk inside its guides and the held nets as they started
check-trunk:
	$(TRUNK_ENV) TRUNK_ROUTED=$(OUT)/6_final.odb TRUNK_TREE=$(OUT)/engine/tree.json \
	  TRUNK_BUNDLE=$(BUILD)/bundle TRUNK_REPORT=$(OUT)/guides.txt \
	  $(OPENROAD) $(TRUNK)/check.tcl >$(OUT)/check.log 2>&1 || { grep -E 'leaves|long|held' $(OUT)/check.log | head -20; exit 1; }

# the stock run's measurement reads the bundle: under make -j the two must not
# run side by side (make full stopped there at cd69a41)
measure-base: bundle

measure-base measure-trunk: measure-%:
	$(TRUNK_ENV) TRUNK_RUN=$(BUILD)/$(if $(filter base,$*),$(BASE),$(RUN)) TRUNK_BUNDLE=$(BUILD)/bundle \
	  $(OPENROAD) $(TRUNK)/measure.tcl >$(BUILD)/$(if $(filter base,$*),$(BASE),$(RUN))/measure.log 2>&1 \
	  || { tail -30 $(BUILD)/$(if $(filter base,$*),$(BASE),$(RUN))/measure.log; exit 1; }
	cat $(BUILD)/$(if $(filter base,$*),$(BASE),$(RUN))/measure/measure.txt

# one refinement round: export the repaired database again, refine against the
# measured arrivals, replay the delta through the same post-placement flow
ROUND ?= 1
PREVIOUS := $(if $(filter 1,$(ROUND)),$(OUT),$(OUT)-r$(shell expr $(ROUND) - 1))
NEXT := $(OUT)-r$(ROUND)
PREVIOUS_TREE := $(if $(filter 1,$(ROUND)),$(OUT)/engine/tree.json,$(PREVIOUS)/refine/tree.json)
refine: engine
	rm -rf $(NEXT) && mkdir -p $(NEXT)
	$(TRUNK_ENV) TRUNK_DB=$(PREVIOUS)/4_2_repair.odb TRUNK_BUNDLE=$(NEXT)/bundle \
	  $(OPENROAD) $(TRUNK)/export.tcl >$(NEXT)/bundle.log 2>&1 || { tail -30 $(NEXT)/bundle.log; exit 1; }
	$(ENGINE) refine --bundle $(NEXT)/bundle --tree $(PREVIOUS_TREE) \
	  --measured $(PREVIOUS)/measure/measure.json --out $(NEXT)/refine >$(NEXT)/refine.log 2>&1; \
	  status=$$?; cat $(NEXT)/refine/report.txt 2>/dev/null || tail -30 $(NEXT)/refine.log; \
	  test $$status -le 1
	cd $(NEXT) && $(TRUNK_ENV) CHIP_ARR=$(ARR) CHIP_CTS=calamansi CHIP_OUT=$(NEXT) \
	  CHIP_PLACED=$(PREVIOUS)/4_2_repair.odb CHIP_VIEWS="$(VIEWS)" CHIP_FLOW=$(CHIP) \
	  CHIP_CTS_HOOK=$(TRUNK)/cts_hook.tcl CHIP_GUIDE_HOOK=$(TRUNK)/guide_hook.tcl \
	  TRUNK_CHANGES=$(NEXT)/refine/changes.txt TRUNK_TREE=$(NEXT)/refine/tree.json TRUNK_BUNDLE=$(NEXT)/bundle \
	  $(OPENROAD) $(CHIP)/finish.tcl >$(NEXT)/finish.log 2>&1 || { tail -30 $(NEXT)/finish.log; exit 1; }
	$(MAKE) -C $(CHIP) close ARR=$(ARR) RUN=$(RUN)-r$(ROUND)
	$(MAKE) measure-trunk RUN=$(RUN)-r$(ROUND)

# The held nets are judged against the frozen placement's bundle, because the
# bundle exported again from a repaired database holds no routed wires and
# lists the trunk's own nets as held.
check-refine:
	$(TRUNK_ENV) TRUNK_ROUTED=$(NEXT)/6_final.odb TRUNK_TREE=$(NEXT)/refine/tree.json \
	  TRUNK_BUNDLE=$(BUILD)/bundle TRUNK_REPORT=$(NEXT)/guides.txt \
	  $(OPENROAD) $(TRUNK)/check.tcl >$(NEXT)/check.log 2>&1 || { grep -E 'leaves|long|held' $(NEXT)/check.log | head -20; exit 1; }

# placement with the trunk's cells and routed wires, for the documents
picture:
	CHIP_ODB=$(OUT)/6_final.odb CHIP_BOXES=$(OUT)/boxes.txt \
	  $(OPENROAD) $(TRUNK)/boxes.tcl >$(OUT)/boxes.log 2>&1
	$(PYTHON_EXE) $(CHIP)/picture.py $(OUT)/boxes.txt $(ROOT)/doc/chip-$(ARR)-trunk.png
