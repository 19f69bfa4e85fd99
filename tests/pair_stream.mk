# The busy pair across streams: the top bench's pair stream run (+test=pair_stream), on the bench build
# of the fill cap check (tests/fill_cap.mk) at each product's own sizing file. Each run takes one seed
# (+seed=N), which draws the hash keys, the pair's slice, the share of random descriptors (5, 10, 15 or
# 20%) and whether one busy address stands for the pair (one stream in four), then runs 20,000 cycles
# (Mapping engine specification, Descriptor path). A stream passes when every cycle of its window
# accepts a descriptor. The table goes to PAIR_STREAM_BUILD/pair_stream.txt, and the target fails if any
# stream loses a cycle or if any run cannot be read.
# The sample is 300 streams a product (seeds 1 to 300). A six-way stream takes about 3.6 s on one core,
# a derivative stream a little less; on 4 cores the check takes about 9 minutes with both products.
# included by the top-level Makefile after tests/fill_cap.mk; paths count from the repository's root

PAIR_STREAM_BUILD ?= build/pair_stream
PAIR_STREAM_SEEDS ?= $(shell seq 1 300)
PAIR_STREAM_JOBS ?= 4
PAIR_STREAM_PRODUCTS ?= w6 w4
PAIR_STREAM_TABLE := $(PAIR_STREAM_BUILD)/pair_stream.txt

# the bench of a product at its own fill cap
pair_stream_bench = $(FILL_CAP_BUILD)/$(1)_$(call fill_cap_of,$(1))/obj/bench

.PHONY: pair-stream pair-stream-runs pair-stream-fails

# one run a seed, its exit status written last
define pair_stream_product
$(PAIR_STREAM_BUILD)/$(1)/seed_%.log: $(call pair_stream_bench,$(1))
	mkdir -p $$(@D)
	status=0; $$(PINNED) $$< +verilator+seed+1 +test=pair_stream +seed=$$* +period_ns=$(FILL_CAP_PERIOD_NS) \
	  > $$@.new 2>&1 || status=$$$$?; echo "exit status $$$$status" >> $$@.new
	mv $$@.new $$@
endef
$(foreach product,$(PAIR_STREAM_PRODUCTS),$(eval $(call pair_stream_product,$(product))))

PAIR_STREAM_LOGS := $(foreach product,$(PAIR_STREAM_PRODUCTS),$(foreach seed,$(PAIR_STREAM_SEEDS),\
  $(PAIR_STREAM_BUILD)/$(product)/seed_$(seed).log))
pair-stream-runs: $(PAIR_STREAM_LOGS)

# The runs go in parallel whatever -j the caller gives, and a run that fails to build or start leaves
# no log, which the table refuses.
pair-stream: scripts/pair_stream_table.tcl
	mkdir -p $(PAIR_STREAM_BUILD)
	start=$$(date +%s); $(MAKE) -k -j$(PAIR_STREAM_JOBS) pair-stream-runs || true; \
	  echo "pair stream runs: $(words $(PAIR_STREAM_LOGS)) logs, $$(( $$(date +%s) - start )) s" > $(PAIR_STREAM_BUILD)/runs_time.txt
	tclsh scripts/pair_stream_table.tcl $(PAIR_STREAM_TABLE) "$(PAIR_STREAM_SEEDS)" \
	  $(foreach product,$(PAIR_STREAM_PRODUCTS),$(product):$(PAIR_STREAM_BUILD)/$(product)) \
	  || { echo "make pair-stream: a stream lost a cycle or a run could not be read; see $(PAIR_STREAM_TABLE)"; exit 1; }
	cat $(PAIR_STREAM_BUILD)/runs_time.txt

# Bad inputs, each of which must fail, on copies of the first runs of the first product: one log
# without its lost-cycle count, one with one accepted descriptor fewer than its window holds, one that
# lists a lost cycle with counts that agree (the check names it as a miss), and one log removed.
PAIR_STREAM_BAD := $(PAIR_STREAM_BUILD)/bad
PAIR_STREAM_BAD_SEEDS ?= $(wordlist 1,8,$(PAIR_STREAM_SEEDS))
PAIR_STREAM_BAD_PRODUCT := $(firstword $(PAIR_STREAM_PRODUCTS))
pair_stream_bad_logs = $(foreach seed,$(PAIR_STREAM_BAD_SEEDS),$(PAIR_STREAM_BUILD)/$(PAIR_STREAM_BAD_PRODUCT)/seed_$(seed).log)
# $(call pair_stream_bad,NAME): the check on the copies in NAME, its output to NAME.log
pair_stream_bad = tclsh scripts/pair_stream_table.tcl $(PAIR_STREAM_BAD)/$(1).txt "$(PAIR_STREAM_BAD_SEEDS)" \
  $(PAIR_STREAM_BAD_PRODUCT):$(PAIR_STREAM_BAD)/$(1) > $(PAIR_STREAM_BAD)/$(1).log 2>&1
pair_stream_copy = rm -rf $(PAIR_STREAM_BAD)/$(1); mkdir -p $(PAIR_STREAM_BAD)/$(1); \
  cp $(call pair_stream_bad_logs) $(PAIR_STREAM_BAD)/$(1)/
first_bad_seed = $(firstword $(PAIR_STREAM_BAD_SEEDS))
last_bad_seed = $(lastword $(PAIR_STREAM_BAD_SEEDS))

pair-stream-fails: scripts/pair_stream_table.tcl scripts/pair_stream_lose_one.awk
	$(MAKE) -k -j$(PAIR_STREAM_JOBS) $(call pair_stream_bad_logs) || true
	mkdir -p $(PAIR_STREAM_BAD)
	$(call pair_stream_copy,good)
	$(call pair_stream_bad,good) || { echo "FAIL: the copies themselves do not pass"; exit 1; }
	$(call pair_stream_copy,no_lost_line)
	sed -i '/^FIGURE pair_stream_lost /d' $(PAIR_STREAM_BAD)/no_lost_line/seed_$(last_bad_seed).log
	if $(call pair_stream_bad,no_lost_line); then echo "FAIL: the check passed a log without its lost count"; exit 1; fi
	grep -m1 '^ERROR: .*seed_$(last_bad_seed).log: no line FIGURE pair_stream_lost' $(PAIR_STREAM_BAD)/no_lost_line.log
	$(call pair_stream_copy,wrong_count)
	log=$(PAIR_STREAM_BAD)/wrong_count/seed_$(first_bad_seed).log; \
	  awk '/^FIGURE pair_stream_accepted / {$$3 = $$3 - 1} {print}' $$log > $$log.new && mv $$log.new $$log
	if $(call pair_stream_bad,wrong_count); then echo "FAIL: the check passed a log whose counts disagree"; exit 1; fi
	grep -m1 '^ERROR: .*seed_$(first_bad_seed).log: window of' $(PAIR_STREAM_BAD)/wrong_count.log
	$(call pair_stream_copy,lost_cycle)
	log=$(PAIR_STREAM_BAD)/lost_cycle/seed_$(first_bad_seed).log; \
	  awk -f scripts/pair_stream_lose_one.awk $$log > $$log.new && mv $$log.new $$log
	if $(call pair_stream_bad,lost_cycle); then echo "FAIL: the check passed a stream with a lost cycle"; exit 1; fi
	grep -m1 '^MISS: $(PAIR_STREAM_BAD_PRODUCT) seed $(first_bad_seed) ' $(PAIR_STREAM_BAD)/lost_cycle.log
	$(call pair_stream_copy,missing)
	rm $(PAIR_STREAM_BAD)/missing/seed_$(last_bad_seed).log
	if $(call pair_stream_bad,missing); then echo "FAIL: the check passed with a log missing"; exit 1; fi
	grep -m1 '^ERROR: .*seed_$(last_bad_seed).log is missing' $(PAIR_STREAM_BAD)/missing.log
	@echo "pair-stream-fails: every bad input failed as it must"
