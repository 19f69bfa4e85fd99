# The fill cap across seeds: the top bench's workload run, built as sign-off builds it (Verilator,
# --binary --timing), once for each product and cap, with a copy of the product's sizing file whose
# cap is changed. Each run takes one seed of the bench's random stream (+seed=N; "default" is the run
# without it, as sign-off makes it). The table goes to FILL_CAP_BUILD/fill_cap.txt, and the target
# fails if any seed of a product at the cap of its own sizing file misses. Caps that no sizing file
# gives are measured and listed, not judged.
# included by the top-level Makefile; paths count from the repository's root

FILL_CAP_BUILD ?= build/fill_cap
FILL_CAP_SEEDS ?= default 1 2 3 4 5 6 7 8 9 10
# product:sixteenths
FILL_CAP_CASES ?= w6:14 w6:13 w4:13 w4:14 w4:12
FILL_CAP_PERIOD_NS := 1.176
VERILATOR ?= verilator

# the cap that each product's sizing file gives
fill_cap_of = $(shell sed -n 's/^ *localparam int FILL_CAP_SIXTEENTHS = \([0-9]*\);.*/\1/p' rtl/sizing/mapping_sizing_$(1).sv)
FILL_CAP_JUDGED ?= w6:$(call fill_cap_of,w6) w4:$(call fill_cap_of,w4)

FILL_CAP_RTL := rtl/mapping_pkg.sv $(filter-out rtl/mapping_pkg.sv,$(wildcard rtl/*.sv))
FILL_CAP_BENCH := tb/mapping_model.sv tb/mapping_engine_tb.sv
FILL_CAP_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
# the kit's clock gate model; sign-off writes its own from the Liberty
FILL_CAP_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FILL_CAP_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

fill_cap_names = $(subst :,_,$(1))
FILL_CAP_TABLE := $(FILL_CAP_BUILD)/fill_cap.txt

.PHONY: fill-cap fill-cap-runs fill-cap-fails

# $(call fill_cap_case,PRODUCT,SIXTEENTHS)
define fill_cap_case
$(FILL_CAP_BUILD)/$(1)_$(2)/sizing.stamp: FORCE
	$$(call content_stamp,rtl/sizing/mapping_sizing_$(1).sv,$(2))
$(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv: $(FILL_CAP_BUILD)/$(1)_$(2)/sizing.stamp
	sed 's/^\( *localparam int FILL_CAP_SIXTEENTHS = \)[0-9]*;/\1$(2);/' rtl/sizing/mapping_sizing_$(1).sv > $$@.new
	test "$$$$(grep -c '^ *localparam int FILL_CAP_SIXTEENTHS = $(2);' $$@.new)" = 1
	test "$$$$(diff rtl/sizing/mapping_sizing_$(1).sv $$@.new | grep -c '^[<>]')" -le 2
	mv $$@.new $$@

$(FILL_CAP_BUILD)/$(1)_$(2)/bench.stamp: FORCE
	$$(call content_stamp,$(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv $(FILL_CAP_RTL) $(FILL_CAP_BENCH) \
	  $(FILL_CAP_MODELS) $(FILL_CAP_CELLS),$(FILL_CAP_VERILATOR_OPTIONS) $$(shell $(VERILATOR) --version))
$(FILL_CAP_BUILD)/$(1)_$(2)/obj/bench: $(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv $(FILL_CAP_BUILD)/$(1)_$(2)/bench.stamp
	rm -rf $(FILL_CAP_BUILD)/$(1)_$(2)/obj
	$$(PINNED) $(VERILATOR) $(FILL_CAP_VERILATOR_OPTIONS) -j $$(THREADS) --Mdir $(FILL_CAP_BUILD)/$(1)_$(2)/obj \
	  --top-module mapping_engine_tb -o bench -Itb -Irtl $$< $(FILL_CAP_RTL) $(FILL_CAP_BENCH) $(FILL_CAP_MODELS) \
	  $(FILL_CAP_CELLS) > $(FILL_CAP_BUILD)/$(1)_$(2)/build.log 2>&1 || { tail -20 $(FILL_CAP_BUILD)/$(1)_$(2)/build.log; exit 1; }

# One run a seed, its exit status written last. The accepted descriptors' trace is cut to the
# cycle, slice and index of each new entry (seed_N.accepts) for the rate over the last eighth.
$(FILL_CAP_BUILD)/$(1)_$(2)/seed_%.log: $(FILL_CAP_BUILD)/$(1)_$(2)/obj/bench
	seed=$$$$([ "$$*" = default ] || echo "+seed=$$*"); status=0; \
	  $$(PINNED) $$< +verilator+seed+1 +test=workload $$$$seed +trace_descriptors +period_ns=$(FILL_CAP_PERIOD_NS) \
	    > $$@.trace 2>&1 || status=$$$$?; \
	  sed -n 's/^accept cycle \([0-9]*\) .*: *source slice \([0-9]\) *\([a-z]*\) index \([0-9]*\); destination slice \([0-9]\) *\([a-z]*\) index \([0-9]*\);.*/\1 \2 \3 \4 \5 \6 \7/p' \
	    $$@.trace > $(FILL_CAP_BUILD)/$(1)_$(2)/seed_$$*.accepts; \
	  grep -v '^accept cycle\|^output cycle' $$@.trace > $$@.new; echo "exit status $$$$status" >> $$@.new; \
	  test "$$$$(grep -c '^accept cycle' $$@.trace)" = "$$$$(wc -l < $(FILL_CAP_BUILD)/$(1)_$(2)/seed_$$*.accepts)"
	rm $$@.trace; mv $$@.new $$@
endef
$(foreach case,$(FILL_CAP_CASES) $(FILL_CAP_JUDGED),$(if $(filter $(case),$(fill_cap_seen)),,\
  $(eval fill_cap_seen += $(case))$(eval $(call fill_cap_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))))))

FILL_CAP_ALL := $(sort $(FILL_CAP_CASES) $(FILL_CAP_JUDGED))
FILL_CAP_LOGS := $(foreach case,$(FILL_CAP_ALL),$(foreach seed,$(FILL_CAP_SEEDS),\
  $(FILL_CAP_BUILD)/$(call fill_cap_names,$(case))/seed_$(seed).log))
fill-cap-runs: $(FILL_CAP_LOGS)

# each case as PRODUCT:SIXTEENTHS:FOLDER, judged or measured
fill_cap_arguments = $(foreach case,$(FILL_CAP_ALL),\
  $(if $(filter $(case),$(1)),judged,measured):$(case):$(FILL_CAP_BUILD)/$(call fill_cap_names,$(case)))

fill-cap: $(FILL_CAP_LOGS) scripts/fill_cap_table.tcl
	tclsh scripts/fill_cap_table.tcl $(FILL_CAP_TABLE) "$(FILL_CAP_SEEDS)" $(call fill_cap_arguments,$(FILL_CAP_JUDGED)) \
	  || { echo "make fill-cap: a seed missed or a run could not be read; see $(FILL_CAP_TABLE)"; exit 1; }

# Bad inputs: the derivative judged at 14/16, at which a seed is known to miss, and a six-way run
# whose log has lost its insert cost line. Each must fail, the first naming a seed, the second the line.
FILL_CAP_BAD := $(FILL_CAP_BUILD)/bad
FILL_CAP_W6 := w6_$(call fill_cap_of,w6)
FILL_CAP_LOST := $(lastword $(FILL_CAP_SEEDS))
fill-cap-fails: $(FILL_CAP_LOGS) scripts/fill_cap_table.tcl
	rm -rf $(FILL_CAP_BAD); mkdir -p $(FILL_CAP_BAD)/$(FILL_CAP_W6)
	if tclsh scripts/fill_cap_table.tcl $(FILL_CAP_BAD)/derivative_14.txt "$(FILL_CAP_SEEDS)" \
	  $(call fill_cap_arguments,w6:$(call fill_cap_of,w6) w4:14) > $(FILL_CAP_BAD)/derivative_14.log 2>&1; then \
	  echo "FAIL: the derivative at 14/16 passed the fill cap check"; exit 1; fi
	grep -m1 '^MISS: w4 at 14/16 seed' $(FILL_CAP_BAD)/derivative_14.log
	cp $(FILL_CAP_BUILD)/$(FILL_CAP_W6)/seed_*.log $(FILL_CAP_BUILD)/$(FILL_CAP_W6)/seed_*.accepts $(FILL_CAP_BAD)/$(FILL_CAP_W6)/
	sed -i '/^FIGURE fill_sram_cycles_per_insert/d' $(FILL_CAP_BAD)/$(FILL_CAP_W6)/seed_$(FILL_CAP_LOST).log
	if tclsh scripts/fill_cap_table.tcl $(FILL_CAP_BAD)/lost_line.txt "$(FILL_CAP_SEEDS)" \
	  judged:$(subst _,:,$(FILL_CAP_W6)):$(FILL_CAP_BAD)/$(FILL_CAP_W6) > $(FILL_CAP_BAD)/lost_line.log 2>&1; then \
	  echo "FAIL: the fill cap check passed a run without its insert cost line"; exit 1; fi
	grep -m1 '^ERROR: .*seed_$(FILL_CAP_LOST).log: no line FIGURE fill_sram_cycles_per_insert' $(FILL_CAP_BAD)/lost_line.log
	@echo "fill-cap-fails: both bad inputs failed as they must"
