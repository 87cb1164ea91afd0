.PHONY: test full
CORES ?= 5
FIRST := build/chip/first

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files, under the run names that the
# README and runs/ quote; the baseline and its rerun route side by side, and
# the baseline's signoff runs beside the trunk; the trunk gets one refinement
# round where its measured skew is over 0.9 B, as the engine's refine stop
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -C flow/chip place ARR=first CORES=$(CORES)
	$(MAKE) -j3 full-base-base9 full-base-rerun9 full-signoff-partitions
	$(MAKE) -C flow/trunk bundle measure-base ARR=first BASE=base9
	$(MAKE) -C flow/trunk measure-base ARR=first BASE=rerun9
	$(MAKE) -j2 full-trunk full-signoff-base9
	$(MAKE) -C flow/trunk picture ARR=first RUN=$$(cat $(FIRST)/final-run)

.PHONY: full-trunk full-signoff-base9 full-signoff-partitions
full-base-%:
	$(MAKE) -C flow/chip baseline ARR=first RUN=$* CORES=$(CORES)

full-trunk:
	$(MAKE) -C flow/trunk trunk ARR=first RUN=trunk12 CORES=$(CORES)
	if python3 -c 'import json, sys; m = json.load(open("$(FIRST)/trunk12/measure/measure.json")); \
	  sys.exit(0 if max(s["skew_ps"] for s in m["skew"]) > 0.9 * m["bound_ps"] else 1)'; then \
	  $(MAKE) -C flow/trunk refine ARR=first RUN=trunk12 ROUND=1 CORES=$(CORES) && echo trunk12-r1 >$(FIRST)/final-run; \
	else echo trunk12 >$(FIRST)/final-run; fi
	-final=$$(cat $(FIRST)/final-run); python3 tests/e2e/compare.py $(FIRST)/base9/measure/measure.json \
	  $(FIRST)/$$final/measure/measure.json --rerun $(FIRST)/rerun9/measure/measure.json
	-if [ "$$(cat $(FIRST)/final-run)" = trunk12 ]; then $(MAKE) -C flow/trunk check-trunk ARR=first RUN=trunk12; \
	else $(MAKE) -C flow/trunk check-refine ARR=first RUN=trunk12 ROUND=1; fi
	-$(MAKE) -C flow/crosscheck ARR=first RUN=$$(cat $(FIRST)/final-run) CORES=$(CORES)
	-$(MAKE) -C flow/chip signoff ARR=first RUN=$$(cat $(FIRST)/final-run) CORES=$(CORES) RECORD=1

full-signoff-base9:
	-$(MAKE) -C flow/chip signoff ARR=first RUN=base9 CORES=$(CORES) RECORD=1

# each partition's whole signoff, which the top's check of levels reads; one
# at a time, as each records its figures in the same file
full-signoff-partitions:
	@mkdir -p build/signoff
	-for block in tile coder dmux; do \
	  signoff run signoff/$$block.toml -j 4 --record --out build/signoff/$$block-full \
	    >build/signoff/$$block-full.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN)' build/signoff/$$block-full.log; tail -1 build/signoff/$$block-full.log; \
	done
