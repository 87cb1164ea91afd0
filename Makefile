.PHONY: test full
CORES ?= 5
FIRST := build/chip/first

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -C flow/chip place ARR=first CORES=$(CORES)
	$(MAKE) -C flow/chip baseline ARR=first RUN=base CORES=$(CORES)
	$(MAKE) -C flow/chip baseline ARR=first RUN=rerun CORES=$(CORES)
	$(MAKE) -C flow/trunk bundle measure-base ARR=first BASE=base
	$(MAKE) -C flow/trunk measure-base ARR=first BASE=rerun
	$(MAKE) -C flow/trunk trunk ARR=first RUN=trunk CORES=$(CORES)
	$(MAKE) -C flow/trunk refine ARR=first RUN=trunk ROUND=1 CORES=$(CORES)
	-python3 tests/e2e/compare.py $(FIRST)/base/measure/measure.json \
	  $(FIRST)/trunk-r1/measure/measure.json --rerun $(FIRST)/rerun/measure/measure.json
	$(MAKE) -C flow/trunk check-trunk check-refine ARR=first RUN=trunk ROUND=1
