# the forward table's read flag without its reset (mutant 99) against the original slice, on one
# directed trace in Poppy at both products; make forward-trace passes when an output differs, and
# make forward-trace-fails runs the same trace with an unchanged copy, which must end equal

TRACE_BUILD := build/trace
TRACE_RTL := rtl/mapping_pkg.sv $(filter-out rtl/mapping_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TRACE_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v $(GATESIM_CELL_MODELS)

.PHONY: forward-trace forward-trace-fails

$(TRACE_BUILD)/same/slice_forward_table_mutant.sv: rtl/slice_forward_table.sv formal/mutate.tcl
	@mkdir -p $(@D)
	tclsh formal/mutate.tcl $< $@ slice_forward_table "if (!rst_n) begin" "if (!rst_n) begin"

$(TRACE_BUILD)/same/mapping_slice_mutant.sv: build/formal/mutants/mapping_slice_mutant.sv
	@mkdir -p $(@D)
	cp $< $@

# $(call forward_trace,SIZING,MUTANT FOLDER,LOG): the trace's result line, DIFFERENT or EQUAL. Poppy's
# exit code is not used: the original's own assertion in slice_pseudonym fails in this trace, and a
# run that stops early has no result line.
define forward_trace
@mkdir -p $(TRACE_BUILD); \
$(PINNED) $(POPPY) sim -nospecify --threads 1 --seed 1 rtl/sizing/mapping_sizing_$(1).sv $(TRACE_RTL) \
  $(2)/slice_forward_table_mutant.sv $(2)/mapping_slice_mutant.sv $(TRACE_MODELS) tests/forward_reset_trace_tb.sv \
  --top forward_reset_trace_tb > $(3) 2>&1; \
result=$$(grep -m1 -oE '^TRACE (DIFFERENT|EQUAL)' $(3) | cut -d' ' -f2); \
grep -E '^TRACE (rst_n|commit|first)' $(3); \
echo "forward trace $(1): $${result:-no result}"
endef

forward-trace: build/formal/mutants/slice_forward_table_mutant.sv build/formal/mutants/mapping_slice_mutant.sv
	$(call forward_trace,w6,build/formal/mutants,$(TRACE_BUILD)/w6.log); [ "$$result" = DIFFERENT ] || exit 1
	$(call forward_trace,w4,build/formal/mutants,$(TRACE_BUILD)/w4.log); [ "$$result" = DIFFERENT ] || exit 1

forward-trace-fails: $(TRACE_BUILD)/same/slice_forward_table_mutant.sv $(TRACE_BUILD)/same/mapping_slice_mutant.sv
	$(call forward_trace,w6,$(TRACE_BUILD)/same,$(TRACE_BUILD)/same_w6.log); \
	if [ "$$result" != EQUAL ]; then echo "FAIL: the unchanged copy did not end equal"; exit 1; fi
