# The fill cap across streams: the top bench's fill stream run (+test=fill_stream), built in Verilator
# with the options of sign-off's bench build (--binary split into its steps, below), once for each
# product and cap, with a copy of the product's sizing file whose cap is changed. Each run takes one
# seed (+seed=N), which gives other hash keys and another stream of new and known addresses. A stream
# passes when every cycle of its window, from 600 cycles after the input opens to the cycle in which
# the first slice allocates the last entry below its cap, accepts a descriptor (Mapping engine
# specification, Fill cap). The table goes to FILL_CAP_BUILD/fill_cap.txt, and the target fails if any
# stream of a product at the cap of its own sizing file loses a cycle, or if any run cannot be read.
# Caps of FILL_CAP_CASES are measured and listed, not judged. The insert cost is not measured here:
# the bench's workload run, which sign-off runs, fails when it exceeds 8 SRAM cycles.
# The sample is 250 streams a product (seeds 1 to 250). A six-way stream takes about 5 s on one core
# and a derivative stream about 3 s. With both builds, make fill-cap took 10.4 minutes on 4 cores
# (CORES=11-14) at the caps of the sizing files, 13/16 and 11/16, and 12.8 minutes at 14/16 and
# 12/16, whose windows are longer. That keeps the check under a quarter of an hour in the side lane
# that it shares with the top's sign-off run. At this size a cap at which one stream in 100 loses a
# cycle fails with a probability of about 92%, and one at which one stream in 40 does, of 99.8%.
# included by the top-level Makefile; paths count from the repository's root

FILL_CAP_BUILD ?= build/fill_cap
FILL_CAP_SEEDS ?= $(shell seq 1 250)
FILL_CAP_JOBS ?= 4
# product:sixteenths
FILL_CAP_CASES ?=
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
FILL_CAP_VERILATOR_OPTIONS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000
# The bench's initial process, every task inlined, is one function of about 140,000 lines in the
# first file of the root module. It is compiled without optimization, as Verilator's slow-path files
# are, which takes it from about 8 minutes to 1.5 and slows a run by about a tenth.
FILL_CAP_BENCH_INITIAL := Vmapping_engine_tb___024root__0
FILL_CAP_COMPILE := OPT_FAST = -O1\nOPT_GLOBAL = -O1\n$(FILL_CAP_BENCH_INITIAL).o: private OPT_FAST =\n\
$(FILL_CAP_BENCH_INITIAL).o: private VK_PCH_I_FAST = -include Vmapping_engine_tb__pch.h.slow\n\
$(FILL_CAP_BENCH_INITIAL).o: Vmapping_engine_tb__pch.h.slow.gch\n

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

$(FILL_CAP_BUILD)/$(1)_$(2)/bench.stamp: $(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv FORCE
	$$(call content_stamp,$(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv $(FILL_CAP_RTL) $(FILL_CAP_BENCH) \
	  $(FILL_CAP_MODELS) $(FILL_CAP_CELLS),$(FILL_CAP_VERILATOR_OPTIONS) $(FILL_CAP_COMPILE) $$(shell $(VERILATOR) --version))
$(FILL_CAP_BUILD)/$(1)_$(2)/obj/bench: $(FILL_CAP_BUILD)/$(1)_$(2)/mapping_sizing.sv $(FILL_CAP_BUILD)/$(1)_$(2)/bench.stamp
	rm -rf $(FILL_CAP_BUILD)/$(1)_$(2)/obj
	$$(PINNED) $(VERILATOR) $(FILL_CAP_VERILATOR_OPTIONS) --verilate-jobs $$(THREADS) --Mdir $(FILL_CAP_BUILD)/$(1)_$(2)/obj \
	  --top-module mapping_engine_tb -o bench -Itb -Irtl $$< $(FILL_CAP_RTL) $(FILL_CAP_BENCH) $(FILL_CAP_MODELS) \
	  $(FILL_CAP_CELLS) > $(FILL_CAP_BUILD)/$(1)_$(2)/build.log 2>&1 || { tail -20 $(FILL_CAP_BUILD)/$(1)_$(2)/build.log; exit 1; }
	grep -q eval_initial $(FILL_CAP_BUILD)/$(1)_$(2)/obj/$(FILL_CAP_BENCH_INITIAL).cpp
	printf '$(FILL_CAP_COMPILE)' > $(FILL_CAP_BUILD)/$(1)_$(2)/obj/compile.mk
	$$(PINNED) $$(MAKE) -C $(FILL_CAP_BUILD)/$(1)_$(2)/obj -j $$(THREADS) -f Vmapping_engine_tb.mk -f compile.mk \
	  >> $(FILL_CAP_BUILD)/$(1)_$(2)/build.log 2>&1 || { tail -20 $(FILL_CAP_BUILD)/$(1)_$(2)/build.log; exit 1; }

# one run a seed, its exit status written last
$(FILL_CAP_BUILD)/$(1)_$(2)/seed_%.log: $(FILL_CAP_BUILD)/$(1)_$(2)/obj/bench
	status=0; $$(PINNED) $$< +verilator+seed+1 +test=fill_stream +seed=$$* +period_ns=$(FILL_CAP_PERIOD_NS) \
	  > $$@.new 2>&1 || status=$$$$?; echo "exit status $$$$status" >> $$@.new
	mv $$@.new $$@
endef
# the bad inputs' cases (below) are defined too
$(foreach case,$(FILL_CAP_CASES) $(FILL_CAP_JUDGED) w4:14 w6:$(call fill_cap_of,w6),$(if $(filter $(case),$(fill_cap_seen)),,\
  $(eval fill_cap_seen += $(case))$(eval $(call fill_cap_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))))))

FILL_CAP_ALL := $(sort $(FILL_CAP_CASES) $(FILL_CAP_JUDGED))
FILL_CAP_LOGS := $(foreach case,$(FILL_CAP_ALL),$(foreach seed,$(FILL_CAP_SEEDS),\
  $(FILL_CAP_BUILD)/$(call fill_cap_names,$(case))/seed_$(seed).log))
fill-cap-runs: $(FILL_CAP_LOGS)

# each case as PRODUCT:SIXTEENTHS:FOLDER, judged or measured
fill_cap_arguments = $(foreach case,$(FILL_CAP_ALL),\
  $(if $(filter $(case),$(1)),judged,measured):$(case):$(FILL_CAP_BUILD)/$(call fill_cap_names,$(case)))

# The runs go in parallel whatever -j the caller gives, and a run that fails to build or start
# leaves no log, which the table refuses.
fill-cap: scripts/fill_cap_table.tcl
	mkdir -p $(FILL_CAP_BUILD)
	start=$$(date +%s); $(MAKE) -k -j$(FILL_CAP_JOBS) fill-cap-runs || true; \
	  echo "fill cap runs: $(words $(FILL_CAP_LOGS)) logs, $$(( $$(date +%s) - start )) s" > $(FILL_CAP_BUILD)/runs_time.txt
	tclsh scripts/fill_cap_table.tcl $(FILL_CAP_TABLE) "$(FILL_CAP_SEEDS)" $(call fill_cap_arguments,$(FILL_CAP_JUDGED)) \
	  || { echo "make fill-cap: a stream lost a cycle or a run could not be read; see $(FILL_CAP_TABLE)"; exit 1; }
	cat $(FILL_CAP_BUILD)/runs_time.txt

# Bad inputs, each of which must fail: the derivative judged at 14/16 on the first streams of the
# sample, at which streams are known to lose cycles (the check names one); copies of the six-way's
# judged runs, one log without its lost-cycle count and another with one accepted descriptor fewer
# than its window holds (the check names the line and the count); and copies of the derivative's runs
# at 14/16, measured and not judged, with one listed lost cycle removed (the check names the list).
FILL_CAP_BAD := $(FILL_CAP_BUILD)/bad
FILL_CAP_BAD_SEEDS ?= $(wordlist 1,12,$(FILL_CAP_SEEDS))
FILL_CAP_BAD_W4 := w4_14
FILL_CAP_W6 := w6_$(call fill_cap_of,w6)
FILL_CAP_BAD_LOGS := $(foreach case,$(FILL_CAP_BAD_W4) $(FILL_CAP_W6),$(foreach seed,$(FILL_CAP_BAD_SEEDS),\
  $(FILL_CAP_BUILD)/$(case)/seed_$(seed).log))
fill_cap_bad = tclsh scripts/fill_cap_table.tcl $(FILL_CAP_BAD)/$(1).txt "$(FILL_CAP_BAD_SEEDS)" $(2) > $(FILL_CAP_BAD)/$(1).log 2>&1

fill-cap-fails: scripts/fill_cap_table.tcl
	$(MAKE) -k -j$(FILL_CAP_JOBS) $(FILL_CAP_BAD_LOGS) || true
	rm -rf $(FILL_CAP_BAD); mkdir -p $(FILL_CAP_BAD)/$(FILL_CAP_W6) $(FILL_CAP_BAD)/$(FILL_CAP_BAD_W4)
	if $(call fill_cap_bad,derivative_14,judged:w4:14:$(FILL_CAP_BUILD)/$(FILL_CAP_BAD_W4)); then \
	  echo "FAIL: the derivative at 14/16 passed the fill cap check"; exit 1; fi
	grep -m1 '^MISS: w4 at 14/16 seed' $(FILL_CAP_BAD)/derivative_14.log
	cp $(foreach seed,$(FILL_CAP_BAD_SEEDS),$(FILL_CAP_BUILD)/$(FILL_CAP_W6)/seed_$(seed).log) $(FILL_CAP_BAD)/$(FILL_CAP_W6)/
	sed -i '/^FIGURE fill_stream_lost /d' $(FILL_CAP_BAD)/$(FILL_CAP_W6)/seed_$(lastword $(FILL_CAP_BAD_SEEDS)).log
	log=$(FILL_CAP_BAD)/$(FILL_CAP_W6)/seed_$(firstword $(FILL_CAP_BAD_SEEDS)).log; \
	  awk '/^FIGURE fill_stream_accepted / {$$3 = $$3 - 1} {print}' $$log > $$log.new && mv $$log.new $$log
	if $(call fill_cap_bad,lost_line,judged:$(subst _,:,$(FILL_CAP_W6)):$(FILL_CAP_BAD)/$(FILL_CAP_W6)); then \
	  echo "FAIL: the fill cap check passed runs with a lost line and a wrong count"; exit 1; fi
	grep -m1 '^ERROR: .*seed_$(lastword $(FILL_CAP_BAD_SEEDS)).log: no line FIGURE fill_stream_lost' $(FILL_CAP_BAD)/lost_line.log
	grep -m1 '^ERROR: .*seed_$(firstword $(FILL_CAP_BAD_SEEDS)).log: [0-9]* accepted and [0-9]* lost in [0-9]* cycles' \
	  $(FILL_CAP_BAD)/lost_line.log
	cp $(foreach seed,$(FILL_CAP_BAD_SEEDS),$(FILL_CAP_BUILD)/$(FILL_CAP_BAD_W4)/seed_$(seed).log) $(FILL_CAP_BAD)/$(FILL_CAP_BAD_W4)/
	log=$$(grep -l '^fill stream lost cycle' $(FILL_CAP_BAD)/$(FILL_CAP_BAD_W4)/seed_*.log | head -1); test -n "$$log"; \
	  sed -i '0,/^fill stream lost cycle/{/^fill stream lost cycle/d}' $$log; \
	  if $(call fill_cap_bad,lost_cycle,judged:$(subst _,:,$(FILL_CAP_W6)):$(FILL_CAP_BUILD)/$(FILL_CAP_W6) \
	    measured:w4:14:$(FILL_CAP_BAD)/$(FILL_CAP_BAD_W4)); then \
	    echo "FAIL: the fill cap check passed a run with a listed lost cycle removed"; exit 1; fi; \
	  grep -m1 "^ERROR: $$log: [0-9]* lost cycles listed, [0-9]* counted" $(FILL_CAP_BAD)/lost_cycle.log
	@echo "fill-cap-fails: every bad input failed as it must"
