.PHONY: test full
CORES ?= 5
FIRST := build/chip/first

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files, under the run names that the
# README and runs/ quote
full:
	$(MAKE) -C flow -j3 partitions VARIANT=full CORES=$(CORES)
	$(MAKE) -C flow -j3 views VARIANT=full
	$(MAKE) -C flow/chip place ARR=first CORES=$(CORES)
	$(MAKE) -C flow/chip baseline ARR=first RUN=base6 CORES=$(CORES)
	$(MAKE) -C flow/chip baseline ARR=first RUN=rerun6 CORES=$(CORES)
	$(MAKE) -C flow/trunk bundle measure-base ARR=first BASE=base6
	$(MAKE) -C flow/trunk measure-base ARR=first BASE=rerun6
	$(MAKE) -C flow/trunk trunk ARR=first RUN=trunk6 CORES=$(CORES)
	$(MAKE) -C flow/trunk refine ARR=first RUN=trunk6 ROUND=1 CORES=$(CORES)
	-python3 tests/e2e/compare.py $(FIRST)/base6/measure/measure.json \
	  $(FIRST)/trunk6/measure/measure.json --rerun $(FIRST)/rerun6/measure/measure.json
	-python3 tests/e2e/compare.py $(FIRST)/base6/measure/measure.json \
	  $(FIRST)/trunk6-r1/measure/measure.json --rerun $(FIRST)/rerun6/measure/measure.json
	-$(MAKE) -C flow/trunk check-trunk check-refine ARR=first RUN=trunk6 ROUND=1
	$(MAKE) -C flow/crosscheck ARR=first RUN=trunk6-r1 CORES=$(CORES)
	-$(MAKE) -C flow/chip signoff ARR=first RUN=base6 CORES=$(CORES)
	-$(MAKE) -C flow/chip signoff ARR=first RUN=trunk6-r1 CORES=$(CORES)
	$(MAKE) -C flow/trunk picture ARR=first RUN=trunk6-r1
