SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/mapping_slice.mk
include flow/mapping_engine.mk
include model/model.mk
include tools/checks.mk
include flow/handoff.mk

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: all signoff ci ci-slice-function ci-engine-function ci-layout ci-slice-early ci-engine-early clean

all: slice top-gds top-picture handoff

# function checks at both levels: bench, coverage and mutants
ci-slice-function:
	$(SIGNOFF) run signoff/mapping_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function

ci-engine-function:
	$(SIGNOFF) run signoff/mapping_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_function

# slice flow through placement, its floorplan and scan targets, and its equivalence to the RTL
ci-layout: slice-place slice-check slice-equivalence

# constraints and taps before routing: the placed slice, and the top's synthesized netlist
ci-slice-early: slice-place
	$(SIGNOFF) run signoff/mapping_slice.toml --early $(SLICE_BUILD)/place.def --out $(CI_OUT)/slice_early

ci-engine-early: slice-views top-synth
	$(SIGNOFF) run signoff/mapping_engine.toml --early $(TOP_NETLIST) --out $(CI_OUT)/engine_early

ci:
	$(MAKE) -j4 ci-slice-function ci-engine-function ci-layout ci-slice-early ci-engine-early

# Every level from its sources to GDS, then the sign-off command at each level, slice first since
# the top's levels check reads the slice's report, the command's power and drop runs of the storm
# and of scan shift, then the project's own checks on the final layouts and the hand-off views. A
# failed build stops it; after that every step runs, and the target fails at the end if any step
# failed. Misses listed in signoff/pending leave the command's verdict open (exit 0).
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) slice-gds slice-views top-final top-gds
	@failed=""; \
	$(SIGNOFF) run signoff/mapping_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/mapping_slice \
	  || failed="$$failed sign-off:mapping_slice"; \
	$(SIGNOFF) run signoff/mapping_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/mapping_engine \
	  || failed="$$failed sign-off:mapping_engine"; \
	$(MAKE) ir-workloads || failed="$$failed ir-workloads"; \
	$(MAKE) gatesim GATESIM_SLICE_DB=$(SLICE_BUILD)/final.odb GATESIM_TOP_DB=$(TOP_BUILD)/final.odb \
	  GATESIM_BUILD=build/gatesim_final || failed="$$failed gatesim"; \
	$(MAKE) measure || failed="$$failed measure"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran; see each sign-off verdict above"

# Sign-off's power and drop at each level for the insert storm and for scan shift, the inputs of the
# drop budget (make measure-ir). A run whose drop exceeds its level's own limit still reports it, and
# the budget judges the sum, so a failing verdict does not stop the others. Scan shift runs at the
# tester's 10 ns period of mode shift.
IR_RUNS := build/signoff/ir
.PHONY: ir-workloads
ir-workloads:
	-$(SIGNOFF) run signoff/mapping_slice.toml --only power,ir -j $(SIGNOFF_JOBS) -D workload=test=storm \
	  --out $(IR_RUNS)/mapping_slice_storm
	-$(SIGNOFF) run signoff/mapping_slice.toml --only power,ir -j $(SIGNOFF_JOBS) \
	  -D "workload=test=shift +period_ns=10" -D power_mode=shift --out $(IR_RUNS)/mapping_slice_shift
	-$(SIGNOFF) run signoff/mapping_engine.toml --only power,ir -j $(SIGNOFF_JOBS) -D workload=test=storm \
	  --out $(IR_RUNS)/mapping_engine_storm
	-$(SIGNOFF) run signoff/mapping_engine.toml --only power,ir -j $(SIGNOFF_JOBS) \
	  -D "workload=test=shift +period_ns=10" -D power_mode=shift --out $(IR_RUNS)/mapping_engine_shift

clean:
	rm -rf build/*

# small pictures of the routed levels for the README and the run records
PICTURES := runs/pictures
.PHONY: pictures
pictures: $(PICTURES)/mapping_slice_routed.png $(PICTURES)/mapping_engine_routed.png

$(PICTURES)/mapping_slice_routed.png: $(SLICE_BUILD)/final.def flow/common/picture.tcl
	$(call picture,flow/common/picture.tcl,build/pictures/mapping_slice.log,\
	  FLOW_DEF=$(SLICE_BUILD)/final.def FLOW_IMAGE=$@ FLOW_SHOW_WIRES=1 FLOW_RESOLUTION=0.3)

$(PICTURES)/mapping_engine_routed.png: $(TOP_BUILD)/final.def flow/mapping_engine/picture.tcl
	$(call picture,flow/mapping_engine/picture.tcl,build/pictures/mapping_engine.log,\
	  $(TOP_VARIABLES) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.8)
