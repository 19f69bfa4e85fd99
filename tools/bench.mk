# the engine testbench's own checks on bad inputs: each case patches a copy of the RTL in the build
# folder and runs one testbench run on it in Poppy, which must end without its pass line and give the
# line named; included by tools/checks.mk, on the product that make builds

BENCH_BAD := $(PRODUCT_BUILD)/bench_fails
BENCH_RTL := $(SIZING_SV) rtl/mapping_pkg.sv $(filter-out rtl/mapping_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v $(GATESIM_CELL_MODELS)
BENCH_TB := tb/mapping_model.sv tb/mapping_engine_tb.sv

# $(call bench_fails,CASE,FILE,SED,FAIL_LINE,PLUSARGS)
# The sed script must change FILE; the run must print BENCH FAIL and a line that matches FAIL_LINE.
define bench_fails
	@rm -rf $(BENCH_BAD)/$(1) && mkdir -p $(BENCH_BAD)/$(1) && cp -r rtl $(BENCH_BAD)/$(1)/rtl
	@sed -i -e '$(3)' $(BENCH_BAD)/$(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(BENCH_BAD)/$(1)/rtl/$(2); then echo "FAIL: case $(1) left rtl/$(2) unchanged"; exit 1; fi
	@echo "testbench on a bad input: $(BENCH_BAD)/$(1).log"
	@TIMEFORMAT='run time %R s'; { time $(PINNED) $(POPPY) sim -nospecify --threads 1 --seed 1 \
	  $(patsubst rtl/%,$(BENCH_BAD)/$(1)/rtl/%,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_TB) --top mapping_engine_tb \
	  $(5) +period_ns=1.176 > $(BENCH_BAD)/$(1).log 2>&1; } 2>> $(BENCH_BAD)/$(1).log; \
	  if grep -q '^BENCH PASS' $(BENCH_BAD)/$(1).log || ! grep -q '^BENCH FAIL' $(BENCH_BAD)/$(1).log; then \
	    tail -20 $(BENCH_BAD)/$(1).log; echo "FAIL: case $(1) did not fail"; exit 1; fi; \
	  if ! grep -q '$(4)' $(BENCH_BAD)/$(1).log; then \
	    tail -20 $(BENCH_BAD)/$(1).log; echo "FAIL: case $(1) failed, but without '$(4)'"; exit 1; fi
	@grep -m 1 '$(4)' $(BENCH_BAD)/$(1).log
endef

.PHONY: bench-fails bench-commit-record-fails bench-stash-fails bench-bist-reset-fails bench-victim-fails

bench-fails: bench-commit-record-fails bench-stash-fails bench-bist-reset-fails bench-victim-fails

# a second commit record written as the sweep starts, long before the slices are active
bench-commit-record-fails: $(GATESIM_CELL_MODELS)
	$(call bench_fails,commit_record,engine_commit.sv,\
	  s/assign record_valid = state == RECORD;/assign record_valid = (state == RECORD) || (state == SWEEP \&\& sweep_count == 5'"'"'d1);/,\
	  commit record [0-9]* cycles after the last mapping record of its epoch$(comma) at least 264 expected,+test=commit)

# stash entry 3 made valid whenever three entries are parked, with or without a park
bench-stash-fails: $(GATESIM_CELL_MODELS)
	$(call bench_fails,stash,slice_stash.sv,\
	  s/end else if (park \&\& (parked == i)) begin/end else if ((park || i == 3) \&\& (parked == i)) begin/,\
	  expected [0-9a-f]* status 0000$(comma) got [0-9a-f]* status 0000; model: *source slice 0,+test=tables)

# the fail flags of every memory test controller kept through a core reset
bench-bist-reset-fails: $(GATESIM_CELL_MODELS)
	$(call bench_fails,bist_reset,march_bist.sv,\
	  0$(comma)/fail <= .0;/{/fail <= .0;/d},\
	  BIST status 0/[0-9a-f]* right after a core reset in the middle of a run,\
	  +test=bist_fault +fault_macro=u_reorder_buffer.u_source.u_macro)

# the insert engine's victim pointer held at its reset value
bench-victim-fails: $(GATESIM_CELL_MODELS)
	$(call bench_fails,victim,slice_insert.sv,\
	  s/: victim_pointer + 1'"'"'b1;/: victim_pointer + 1'"'"'b0;/,\
	  after the rotating victim: SLICE_COUNT_0 reads [0-9a-f]*$(comma) expected [0-9]* live and *0 stash entries,+test=tables)
