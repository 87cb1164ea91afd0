.PHONY: test full
CORES ?= 5

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files, under the run names that the
# README and runs/ quote: the first chip, then the second, since their routed
# runs would not fit in memory side by side. On each chip the baseline and its
# rerun route side by side, the baseline's signoff runs beside the trunk, and
# the trunk gets one refinement round where its measured skew is over 0.9 B,
# as the engine's refine stop
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -j2 full-signoff-partitions full-first
	$(MAKE) full-chip ARR=second BASE=base3 RERUN=rerun3 TRUNK_NAME=trunk3 CORES=3

# The second chip's stock runs were made on 3 threads; on 5 the detailed
# router crashed twice at its end on the same inputs (runs/chip-second.md).
full-first:
	$(MAKE) full-chip ARR=first BASE=base9 RERUN=rerun9 TRUNK_NAME=trunk15

# TRUNK_NAME, not TRUNK: a command-line variable reaches every sub-make and
# would override flow/trunk's own TRUNK
ARR ?= first
CHIP_BUILD = build/chip/$(ARR)
.PHONY: full-first full-chip full-trunk full-signoff-base full-signoff-partitions
full-chip:
	$(MAKE) -C flow/chip place ARR=$(ARR) CORES=$(CORES)
	$(MAKE) -j2 full-base-$(BASE) full-base-$(RERUN)
	$(MAKE) -C flow/trunk bundle measure-base ARR=$(ARR) BASE=$(BASE)
	$(MAKE) -C flow/trunk measure-base ARR=$(ARR) BASE=$(RERUN)
	$(MAKE) -j2 full-trunk full-signoff-base
	$(MAKE) -C flow/trunk picture ARR=$(ARR) RUN=$$(cat $(CHIP_BUILD)/final-run)

full-base-%:
	$(MAKE) -C flow/chip baseline ARR=$(ARR) RUN=$* CORES=$(CORES)

full-trunk:
	$(MAKE) -C flow/trunk trunk ARR=$(ARR) RUN=$(TRUNK_NAME) CORES=$(CORES)
	if python3 -c 'import json, sys; m = json.load(open("$(CHIP_BUILD)/$(TRUNK_NAME)/measure/measure.json")); \
	  sys.exit(0 if max(s["skew_ps"] for s in m["skew"]) > 0.9 * m["bound_ps"] else 1)'; then \
	  $(MAKE) -C flow/trunk refine ARR=$(ARR) RUN=$(TRUNK_NAME) ROUND=1 CORES=$(CORES) && \
	  python3 tests/e2e/better.py $(CHIP_BUILD)/$(BASE)/measure/measure.json $(CHIP_BUILD)/$(RERUN)/measure/measure.json \
	    $(CHIP_BUILD)/$(TRUNK_NAME) $(CHIP_BUILD)/$(TRUNK_NAME)-r1 >$(CHIP_BUILD)/final-run; \
	else echo $(TRUNK_NAME) >$(CHIP_BUILD)/final-run; fi
	-final=$$(cat $(CHIP_BUILD)/final-run); python3 tests/e2e/compare.py $(CHIP_BUILD)/$(BASE)/measure/measure.json \
	  $(CHIP_BUILD)/$$final/measure/measure.json --rerun $(CHIP_BUILD)/$(RERUN)/measure/measure.json
	-if [ "$$(cat $(CHIP_BUILD)/final-run)" = $(TRUNK_NAME) ]; then $(MAKE) -C flow/trunk check-trunk ARR=$(ARR) RUN=$(TRUNK_NAME); \
	else $(MAKE) -C flow/trunk check-refine ARR=$(ARR) RUN=$(TRUNK_NAME) ROUND=1; fi
	-$(MAKE) -C flow/crosscheck ARR=$(ARR) RUN=$$(cat $(CHIP_BUILD)/final-run) CORES=$(CORES)
	-$(MAKE) -C flow/chip signoff ARR=$(ARR) RUN=$$(cat $(CHIP_BUILD)/final-run) CORES=$(CORES) RECORD=1

full-signoff-base:
	-$(MAKE) -C flow/chip signoff ARR=$(ARR) RUN=$(BASE) CORES=$(CORES) RECORD=1

# each partition's whole signoff, which the top's check of levels reads; one
# at a time, as each records its figures in the same file
full-signoff-partitions:
	@mkdir -p build/signoff
	-for block in tile coder dmux; do \
	  signoff run signoff/$$block.toml -j 4 --record --out build/signoff/$$block-full \
	    >build/signoff/$$block-full.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN)' build/signoff/$$block-full.log; tail -1 build/signoff/$$block-full.log; \
	done
