.PHONY: test full

# unit tests, smoke benches, the reduced chip end to end and the planted faults
test:
	tests/run_all.sh

# every full-size result from committed files
full:
	$(MAKE) -C flow partitions VARIANT=full
