.PHONY: test full
CORES ?= 5
FIRST := build/chip/first

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files, under the run names that the
# README and runs/ quote; the baseline and its rerun route side by side, and
# the baseline's signoff runs beside the trunk
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -C flow/chip place ARR=first CORES=$(CORES)
	$(MAKE) -j3 full-base-base8 full-base-rerun8 full-signoff-partitions
	$(MAKE) -C flow/trunk bundle measure-base ARR=first BASE=base8
	$(MAKE) -C flow/trunk measure-base ARR=first BASE=rerun8
	$(MAKE) -j2 full-trunk full-signoff-base8
	$(MAKE) -C flow/trunk picture ARR=first RUN=trunk10

.PHONY: full-trunk full-signoff-base8 full-signoff-partitions
full-base-%:
	$(MAKE) -C flow/chip baseline ARR=first RUN=$* CORES=$(CORES)

full-trunk:
	$(MAKE) -C flow/trunk trunk ARR=first RUN=trunk10 CORES=$(CORES)
	-python3 tests/e2e/compare.py $(FIRST)/base8/measure/measure.json \
	  $(FIRST)/trunk10/measure/measure.json --rerun $(FIRST)/rerun8/measure/measure.json
	-$(MAKE) -C flow/trunk check-trunk ARR=first RUN=trunk10
	-$(MAKE) -C flow/crosscheck ARR=first RUN=trunk10 CORES=$(CORES)
	-$(MAKE) -C flow/chip signoff ARR=first RUN=trunk10 CORES=$(CORES) RECORD=1

full-signoff-base8:
	-$(MAKE) -C flow/chip signoff ARR=first RUN=base8 CORES=$(CORES) RECORD=1

# each partition's whole signoff, which the top's check of levels reads; one
# at a time, as each records its figures in the same file
full-signoff-partitions:
	@mkdir -p build/signoff
	-for block in tile coder dmux; do \
	  signoff run signoff/$$block.toml -j 4 --record --out build/signoff/$$block-full \
	    >build/signoff/$$block-full.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN)' build/signoff/$$block-full.log; tail -1 build/signoff/$$block-full.log; \
	done
