.PHONY: test full
CORES ?= 5

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files, under the run names that the
# README and runs/ quote: the first chip, its netlist drop, then the second
# chip, since their routed runs would not fit in memory side by side. On each
# chip the baseline and its rerun route side by side, the baseline's signoff
# runs beside the trunk, and the trunk gets one refinement round where its
# measured skew is over 0.9 B, as the engine's refine stop
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -j2 full-signoff-partitions full-first
	$(MAKE) full-drop
	$(MAKE) full-chip ARR=second BASE=base4 RERUN=rerun4 TRUNK_NAME=trunk5 CORES=3

# The second chip's stock runs were made on 3 threads; on 5 the detailed
# router crashed twice at its end on the same inputs (runs/chip-second.md).
full-first:
	$(MAKE) full-chip ARR=first BASE=base12 RERUN=rerun12 TRUNK_NAME=trunk21

# TRUNK_NAME, not TRUNK: a command-line variable reaches every sub-make and
# would override flow/trunk's own TRUNK
ARR ?= first
CHIP_BUILD = build/chip/$(ARR)
.PHONY: full-first full-chip full-bases full-trunk full-signoff-base full-signoff-partitions
full-chip:
	$(MAKE) -C flow/chip place ARR=$(ARR) CORES=$(CORES)
	$(MAKE) full-bases
	$(MAKE) -j2 full-trunk full-signoff-base
	$(MAKE) -C flow/trunk picture ARR=$(ARR) RUN=$$(cat $(CHIP_BUILD)/final-run)

# the stock baseline and its unedited rerun side by side, both measured
full-bases:
	$(MAKE) -j2 full-base-$(BASE) full-base-$(RERUN)
	$(MAKE) -C flow/trunk bundle measure-base ARR=$(ARR) BASE=$(BASE)
	$(MAKE) -C flow/trunk measure-base ARR=$(ARR) BASE=$(RERUN)

full-base-%:
	$(MAKE) -C flow/chip baseline ARR=$(ARR) RUN=$* CORES=$(CORES)

# The trunk run of flow/trunk's TRUNK_STEP (trunk, or eco on the drop) and
# its refinement round; FINAL_RUN (not FINAL, which flow/chip uses) records
# the run that was kept, which CHIP_CHECKS then cross-checks and signs off.
TRUNK_STEP ?= trunk
FINAL_RUN ?= $(CHIP_BUILD)/final-run
CHIP_CHECKS ?= crosscheck signoff
full-trunk:
	$(MAKE) -C flow/trunk $(TRUNK_STEP) ARR=$(ARR) RUN=$(TRUNK_NAME) CORES=$(CORES)
	if python3 -c 'import json, sys; m = json.load(open("$(CHIP_BUILD)/$(TRUNK_NAME)/measure/measure.json")); \
	  sys.exit(0 if max(s["skew_ps"] for s in m["skew"]) > 0.9 * m["bound_ps"] else 1)'; then \
	  $(MAKE) -C flow/trunk refine ARR=$(ARR) RUN=$(TRUNK_NAME) ROUND=1 CORES=$(CORES) && \
	  python3 tests/e2e/better.py $(CHIP_BUILD)/$(BASE)/measure/measure.json $(CHIP_BUILD)/$(RERUN)/measure/measure.json \
	    $(CHIP_BUILD)/$(TRUNK_NAME) $(CHIP_BUILD)/$(TRUNK_NAME)-r1 >$(FINAL_RUN); \
	else echo $(TRUNK_NAME) >$(FINAL_RUN); fi
	-final=$$(cat $(FINAL_RUN)); python3 tests/e2e/compare.py $(CHIP_BUILD)/$(BASE)/measure/measure.json \
	  $(CHIP_BUILD)/$$final/measure/measure.json --rerun $(CHIP_BUILD)/$(RERUN)/measure/measure.json
	-if [ "$$(cat $(FINAL_RUN))" = $(TRUNK_NAME) ]; then $(MAKE) -C flow/trunk check-trunk ARR=$(ARR) RUN=$(TRUNK_NAME); \
	else $(MAKE) -C flow/trunk check-refine ARR=$(ARR) RUN=$(TRUNK_NAME) ROUND=1; fi
	$(if $(filter crosscheck,$(CHIP_CHECKS)),-$(MAKE) -C flow/crosscheck ARR=$(ARR) RUN=$$(cat $(FINAL_RUN)) CORES=$(CORES))
	$(if $(filter signoff,$(CHIP_CHECKS)),-$(MAKE) -C flow/chip signoff ARR=$(ARR) RUN=$$(cat $(FINAL_RUN)) CORES=$(CORES) RECORD=1)

full-signoff-base:
	-$(MAKE) -C flow/chip signoff ARR=$(ARR) RUN=$(BASE) CORES=$(CORES) RECORD=1

# each partition's whole signoff, which the top's check of levels reads; one
# at a time, as each records its figures in the same file. A run is named
# BLOCK-VARIANT, and signoff/BLOCK.toml serves a variant without a file of
# its own.
SIGNOFF_RUNS ?= tile-full coder-full dmux-full
full-signoff-partitions:
	@mkdir -p build/signoff
	-for run in $(SIGNOFF_RUNS); do \
	  config=signoff/$$run.toml; test -f $$config || config=signoff/$${run%-*}.toml; \
	  signoff run $$config -j 4 --record --out build/signoff/$$run >build/signoff/$$run.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN)' build/signoff/$$run.log; tail -1 build/signoff/$$run.log; \
	done

# The netlist drop of the first chip (ARR=drop): the drop's partitions, their
# views and signoff, the first chip's placement with those views, its stock
# baseline and rerun, the released trunk replayed and absorbed by eco, and a
# full build on the same bundle beside it, with the baseline's signoff beside
# both. The release is the first chip's final run, and starting.md5 holds the
# checksums of both sides' starting databases and of the drop's views.
ROOT := $(CURDIR)
include flow/chip/views.mk
DROP_BASE ?= base2
DROP_RERUN ?= rerun2
DROP_ECO ?= eco3
DROP_TRUNK ?= trunk2
DROP_RUNS := ARR=drop BASE=$(DROP_BASE) RERUN=$(DROP_RERUN)
.PHONY: full-drop drop-partitions drop-place drop-base drop-signoff-base drop-replay drop-eco drop-build drop-survival
full-drop:
	$(MAKE) drop-partitions
	$(MAKE) drop-place drop-base drop-replay
	$(MAKE) -j3 drop-eco drop-build drop-signoff-base
	$(MAKE) drop-survival

drop-partitions:
	$(MAKE) -C flow -j2 $(DROP_BLOCKS) VARIANT=drop CORES=$(CORES)
	$(MAKE) -C flow -j2 $(addprefix views-,$(DROP_BLOCKS)) VARIANT=drop
	$(MAKE) full-signoff-partitions SIGNOFF_RUNS="$(addsuffix -drop,$(DROP_BLOCKS))"

drop-place:
	$(MAKE) -C flow/chip drop-place ARR=drop CORES=$(CORES)

drop-base:
	$(MAKE) full-bases $(DROP_RUNS)

drop-signoff-base:
	$(MAKE) full-signoff-base $(DROP_RUNS)

drop-replay:
	@test -s build/chip/first/final-run || { echo "drop: the first chip has no final run, run make full-first" >&2; exit 1; }
	$(MAKE) -C flow/trunk corrections ARR=first RUN=$$(cat build/chip/first/final-run) CORES=$(CORES)
	$(MAKE) -C flow/trunk replay ARR=drop CORES=$(CORES)
	md5sum build/chip/first/3_place.odb build/chip/drop/3_place.odb build/chip/drop/replay/replayed.odb \
	  $(foreach b,$(DROP_BLOCKS),$(addprefix build/views/$(b)-drop/,$(b).lef $(b)_slow.lib $(b)_fast.lib latency.json)) \
	  >build/chip/drop/starting.md5

drop-eco:
	$(MAKE) full-trunk $(DROP_RUNS) TRUNK_STEP=eco TRUNK_NAME=$(DROP_ECO) FINAL_RUN=build/chip/drop/final-eco

drop-build:
	$(MAKE) full-trunk $(DROP_RUNS) TRUNK_NAME=$(DROP_TRUNK) FINAL_RUN=build/chip/drop/final-build

# survival of the release's unchanged branches, judged after eco's delta and
# again after eco's refinement round where there was one
RELEASE_DIR = $(CURDIR)/build/chip/first/$$(cat build/chip/first/final-run)
DROP_DIR := $(CURDIR)/build/chip/drop
SURVIVAL_FILES = RELEASED_ODB=$(RELEASE_DIR)/4_0_trunk.odb RELEASED_TREE=$(RELEASE_DIR)-corrected/refine/tree.json \
  RELEASED_LATENCY=$(CURDIR)/build/chip/first/bundle/latency.json DROPPED_LATENCY=$(DROP_DIR)/replay/bundle/latency.json
drop-survival:
	$(MAKE) -C flow/trunk survival ARR=drop RUN=$(DROP_ECO) $(SURVIVAL_FILES) DROPPED_TREE=$(DROP_DIR)/$(DROP_ECO)/engine/tree.json
	if [ "$$(cat build/chip/drop/final-eco)" != $(DROP_ECO) ]; then \
	  $(MAKE) -C flow/trunk survival ARR=drop RUN=$(DROP_ECO)-r1 $(SURVIVAL_FILES) \
	    DROPPED_TREE=$(DROP_DIR)/$(DROP_ECO)-r1/refine/tree.json; fi
