ROOT := $(abspath ../..)
REDO := $(ROOT)/flow/redo.sh
ARR ?= reduced
RUN ?= base
CORES ?= 3
CROSS := $(abspath .)
CHIP := $(ROOT)/build/chip/$(ARR)
DESIGN := $(CHIP)/$(RUN)
OUT := $(ROOT)/build/crosscheck/$(ARR)/$(RUN)

# the measurement's own error has only the budget's margin to live in
TOLERANCE ?= 0.10

ifndef FLOW_HOME
$(error FLOW_HOME is not set)
endif

# each partition in the variant that the arrangement reads, the drop's for
# the netlist drop's two masters
include $(ROOT)/flow/chip/views.mk
VARIANT := $(PARTITION_VARIANT)

# routed partitions, each read once per copy
results = $(ROOT)/build/flow/$(1)-$(call variant_of,$(1))/results/asap7/$(1)/$(call variant_of,$(1))
PARTITIONS := $(foreach p,tile coder dmux,$(p) $(call results,$(p))/6_final.v $(call results,$(p))/6_final.spef)
PARTITION_FILES := $(filter-out tile coder dmux,$(PARTITIONS))

# every threshold flavor, since the partitions use SLVT
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(NLDM)/fakeram7_256x32.lib \
  $(NLDM)/fakeram7_128x64.lib
LIBS_slow := $(call libs,SS)
LIBS_fast := $(call libs,FF)

SDC := $(ROOT)/flow/chip
MEASURE := $(DESIGN)/measure/measure.json
# the tables that flow/trunk's measurement read, which on an eco run too is
# the placement's own bundle
LATENCY := $(CHIP)/bundle/latency.json
SCENARIOS := func-slow func-fast half-slow half-fast
FLAT := $(foreach s,$(SCENARIOS),$(OUT)/flat/$(s).json)

ifeq ($(ARR),drop)
SIGNOFF_CONFIG := $(ROOT)/signoff/chip-drop.toml
SIGNOFF_VARS := -D run=$(RUN)
else
SIGNOFF_CONFIG := $(ROOT)/signoff/chip.toml
SIGNOFF_VARS := -D arrangement=$(ARR) -D run=$(RUN)
endif
SIGNOFF_OUT := $(OUT)/signoff
REPORT ?= $(OUT)/crosscheck.txt

.PHONY: all flat signoff inputs netlist selftest boundary FORCE
all: $(REPORT)

inputs: netlist
	@for f in $(DESIGN)/6_final.odb $(DESIGN)/6_final.v $(DESIGN)/slow.spef $(DESIGN)/fast.spef \
	  $(MEASURE) $(LATENCY) $(PARTITION_FILES); do \
	  test -f $$f || { echo "crosscheck: missing $$f" >&2; exit 1; }; done
	@test $(MEASURE) -nt $(DESIGN)/6_final.odb || { echo "crosscheck: $(MEASURE) is older than its database," \
	  "run make -C flow/trunk measure-base ARR=$(ARR) BASE=$(RUN)" >&2; exit 1; }

# the top's netlist and filled database, from the chip flow's closing step
netlist: FORCE
	@mkdir -p $(OUT)
	$(MAKE) -C $(ROOT)/flow/chip close ARR=$(ARR) RUN=$(RUN)

# flat timing, one mode and one corner a session
flat: $(FLAT)
$(OUT)/flat/%.json: inputs FORCE
	@mkdir -p $(OUT)/flat
	@test -f $@ || rm -f $(OUT)/flat/$*.stamp
	@echo "crosscheck: flat timing $* of $(ARR)/$(RUN)"
	@$(REDO) $(OUT)/flat/$*.stamp $(DESIGN)/6_final.v $(DESIGN)/$(lastword $(subst -, ,$*)).spef \
	  $(PARTITION_FILES) $(LATENCY) $(SDC)/func.sdc $(SDC)/half.sdc $(CROSS)/flat.tcl \
	  $(LIBS_$(lastword $(subst -, ,$*))) -- \
	  sh -c 'CROSS_DESIGN=chip CROSS_LIBS="$(LIBS_$(lastword $(subst -, ,$*)))" \
	    CROSS_TOP=$(DESIGN)/6_final.v CROSS_TOP_SPEF=$(DESIGN)/$(lastword $(subst -, ,$*)).spef \
	    CROSS_PARTITIONS="$(PARTITIONS)" CROSS_LATENCY=$(LATENCY) \
	    CROSS_SDC=$(SDC)/$(firstword $(subst -, ,$*)).sdc CROSS_MODE=$(firstword $(subst -, ,$*)) \
	    CROSS_CORNER=$(lastword $(subst -, ,$*)) CROSS_OUT=$(OUT)/flat/$*.json \
	    sta -no_init -no_splash -threads 1 -exit $(CROSS)/flat.tcl >$(OUT)/flat/$*.log 2>&1 \
	    || { grep -v "^Warning 1212" $(OUT)/flat/$*.log | tail -20; exit 1; }'

# signoff's timing of the same database, read for its clock and slack figures
# The configuration names the full partitions' views, so the reduced chip
# gets a copy that names its own. The drop has a configuration of its own.
# Only the slow and fast corners are read, so each mode keeps those two.
signoff: $(SIGNOFF_OUT)/report.json
$(SIGNOFF_OUT)/report.json: inputs FORCE
	@mkdir -p $(OUT)
	@test -f $@ || rm -f $(OUT)/signoff.stamp
	sed -e 's/-full/-$(VARIANT)/g' -e 's#/full/#/$(VARIANT)/#g' \
	  -e '/^sdc = /a corners = ["SS", "FF"]' $(SIGNOFF_CONFIG) >$(OUT)/chip.toml
	cd $(ROOT) && signoff validate $(OUT)/chip.toml
	# signoff reads the typical views too, whatever corners the copy keeps
	$(MAKE) -C $(ROOT)/flow/chip views-typical ARR=$(ARR)
	$(REDO) $(OUT)/signoff.stamp $(DESIGN)/5_3_fillcell.odb $(OUT)/chip.toml $(ROOT)/signoff/chip.limits.toml \
	  $(SDC)/func.sdc $(SDC)/half.sdc $(VIEWS) -- \
	  sh -c 'cd $(ROOT) && signoff run $(OUT)/chip.toml --only timing --out $(SIGNOFF_OUT) -j $(CORES) \
	    $(SIGNOFF_VARS) >$(OUT)/signoff.log 2>&1; \
	    status=$$?; tail -3 $(OUT)/signoff.log; test $$status -le 1 -a -f $(SIGNOFF_OUT)/report.json'

$(REPORT): $(FLAT) $(SIGNOFF_OUT)/report.json FORCE
	@rm -f $@ $@.partial
	tclsh $(CROSS)/compare.tcl $(MEASURE) $(OUT)/flat $(SIGNOFF_OUT)/report.json $(TOLERANCE) $@.partial; \
	  status=$$?; test -f $@.partial && mv $@.partial $@; test $$status -eq 0

# the comparison must fail on one port's measured arrival moved by a fifth of the bound
selftest: $(FLAT) $(SIGNOFF_OUT)/report.json
	awk '!done && /"arrival_ps"/ { match($$0, /[-0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	  sub(/[-0-9.]+/, value + 0.2 * bound); done = 1 } { print }' \
	  bound=$$(sed -n 's/.*"bound_ps" *: *\([0-9.]*\).*/\1/p' $(MEASURE)) $(MEASURE) >$(OUT)/shifted.json
	! cmp -s $(MEASURE) $(OUT)/shifted.json
	-tclsh $(CROSS)/compare.tcl $(MEASURE) $(OUT)/flat $(SIGNOFF_OUT)/report.json $(TOLERANCE) \
	  $(OUT)/selftest-start.txt >/dev/null
	! tclsh $(CROSS)/compare.tcl $(OUT)/shifted.json $(OUT)/flat $(SIGNOFF_OUT)/report.json $(TOLERANCE) \
	  $(OUT)/selftest.txt >/dev/null
	sed -n '/^FAIL/,$$p' $(OUT)/selftest-start.txt >$(OUT)/selftest-start.fail
	sed -n '/^FAIL/,$$p' $(OUT)/selftest.txt | grep -v -x -F -f $(OUT)/selftest-start.fail
	@echo "crosscheck: the shifted port failed the comparison"

# worst setup and hold through each partition's data pins, flat and through the views
BOUNDARY_OUT ?= $(OUT)/boundary
VIEW_LIBS = $(foreach p,tile coder dmux,$(VIEWS_DIR)/$(p)-$(call variant_of,$(p))/$(p)_$(1).lib)
BOUNDARY := $(foreach s,$(SCENARIOS),$(BOUNDARY_OUT)/flat-$(s).txt $(BOUNDARY_OUT)/views-$(s).txt)
boundary: $(BOUNDARY_OUT).txt
$(BOUNDARY_OUT).txt: $(BOUNDARY)
	tclsh $(CROSS)/boundary_table.tcl $(BOUNDARY_OUT) $@
$(BOUNDARY_OUT)/%.txt: netlist FORCE
	@for f in $(DESIGN)/6_final.v $(DESIGN)/slow.spef $(DESIGN)/fast.spef $(LATENCY) $(PARTITION_FILES) \
	  $(call VIEW_LIBS,slow) $(call VIEW_LIBS,fast); do \
	  test -f $$f || { echo "crosscheck: missing $$f" >&2; exit 1; }; done
	@mkdir -p $(BOUNDARY_OUT)
	@echo "crosscheck: boundary paths $* of $(ARR)/$(RUN)"
	@kind=$(firstword $(subst -, ,$*)); scenario=$(subst $(firstword $(subst -, ,$*))-,,$*); \
	  mode=$${scenario%-*}; corner=$${scenario#*-}; \
	  libs="$(LIBS_slow)"; views="$(call VIEW_LIBS,slow)"; \
	  if [ $$corner = fast ]; then libs="$(LIBS_fast)"; views="$(call VIEW_LIBS,fast)"; fi; \
	  if [ $$kind = flat ]; then partitions="$(PARTITIONS)"; views=; else partitions=; fi; \
	  CROSS_DESIGN=chip CROSS_LIBS="$$libs" CROSS_TOP=$(DESIGN)/6_final.v CROSS_TOP_SPEF=$(DESIGN)/$$corner.spef \
	    CROSS_PARTITIONS="$$partitions" CROSS_VIEWS="$$views" CROSS_LATENCY=$(LATENCY) \
	    CROSS_SDC=$(SDC)/$$mode.sdc CROSS_MODE=$$mode CROSS_OUT=$@ \
	    sta -no_init -no_splash -threads 1 -exit $(CROSS)/boundary.tcl >$(BOUNDARY_OUT)/$*.log 2>&1 \
	    || { grep -v "^Warning" $(BOUNDARY_OUT)/$*.log | tail -20; rm -f $@; exit 1; }

FORCE:
