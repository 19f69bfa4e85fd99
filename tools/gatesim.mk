# gate-level simulations in Poppy: scan shift through every chain, capture of every clock domain
# against the RTL, reset from an all-unknown state in four states, and the memory test through the
# test access port; included by the top-level Makefile after tools/tools.mk and flow/product.mk,
# paths count from the repository's root
# The netlists, the sizing file and the identification codes are the product's (flow/product.mk), so
# PRODUCT=w4 runs every check on the four-way derivative in build/w4; the benches take the ways and
# the macro count from the netlist under test.

SHELL := /bin/bash

GATESIM_BUILD ?= $(PRODUCT_BUILD)/gatesim
GATESIM_THREADS ?= $(THREADS)

# the netlists under test; until the final netlists exist they are written from the placed databases
GATESIM_SLICE_DB ?= $(SLICE_BUILD)/place.odb
GATESIM_TOP_DB ?= $(TOP_BUILD)/3_place.odb
GATESIM_SLICE_NETLIST ?= $(GATESIM_BUILD)/netlist/mapping_slice.v
GATESIM_TOP_NETLIST ?= $(GATESIM_BUILD)/netlist/mapping_engine.v
GATESIM_SLICE_CHAINS := 8
GATESIM_TOP_CHAINS := 32

# The kit's cell models are read where they lie. They cover RVT only, so the LVT and SLVT cells come
# from a generated file whose modules instantiate the RVT cell of the same function.
GATESIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_CELL_MODELS := $(sort $(wildcard $(GATESIM_CELL_DIR)/asap7sc7p5t_*.v)) $(GATESIM_CELL_DIR)/empty.v
GATESIM_FLAVOURS := $(GATESIM_BUILD)/cell_flavours.v
GATESIM_CELLS := $(GATESIM_FLAVOURS) $(GATESIM_CELL_MODELS)
GATESIM_MACROS := models/fakeram_256x64.v models/fakeregfile_128x64.v

# The RTL folder and the identification code that the benches expect. A revision names its patched copy
# of the RTL, its own code, and the other revision's code, which its netlist must refuse. Each product
# expects its own code, as the specification gives it, and refuses its nearest other: the six-way
# engine refuses revision B's code, the four-way derivative (part A5E2) the six-way engine's.
gatesim_idcode_w6 := 32'h1A5E1001
gatesim_idcode_other_w6 := 32'h2A5E1001
gatesim_idcode_w4 := 32'h1A5E2001
gatesim_idcode_other_w4 := 32'h1A5E1001
GATESIM_RTL ?= rtl
GATESIM_IDCODE ?= $(gatesim_idcode_$(PRODUCT))
GATESIM_IDCODE_OTHER ?= $(gatesim_idcode_other_$(PRODUCT))

GATESIM_SLICE_RTL := $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)) $(GATESIM_RTL)/mapping_pkg.sv $(GATESIM_RTL)/clock_gate.sv $(GATESIM_RTL)/sync_2ff.sv \
  $(GATESIM_RTL)/ram_256x64.sv $(GATESIM_RTL)/march_bist.sv $(sort $(wildcard $(GATESIM_RTL)/slice_*.sv)) \
  $(GATESIM_RTL)/mapping_slice.sv
GATESIM_ENGINE_RTL := $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)) $(GATESIM_RTL)/mapping_pkg.sv \
  $(filter-out $(GATESIM_RTL)/mapping_pkg.sv,$(sort $(wildcard $(GATESIM_RTL)/*.sv)))

# a code as eight upper-case hex digits, from 32'hXXXX_XXXX in either case; empty if it is not one
gatesim_hex = $(shell echo "$(1)" | sed -e "s/^32'[hH]//" -e 's/_//g' | tr a-f A-F | grep -x '[0-9A-F]\{8\}')
# the bench parameter; a code that is not one leaves the value empty, and the run fails at elaboration
gatesim_idcode = -G "IDCODE=32'h$(call gatesim_hex,$(1))"
comma := ,

# ways of the netlist under test, from its macros (two a way), read when a run starts
gatesim_ways = $(shell echo $$(( $$(grep -c '^ *fakeram_256x64 ' $(GATESIM_SLICE_NETLIST)) / 2 )))
# macros that the memory test must pass, from the product's sizing file: two a way in each of the four
# slices and the top's four (36 at four ways, 52 at six); empty if the file gives no WAYS, and the
# memory test's pass line then cannot match
gatesim_sizing_ways = $(shell sed -n 's/^ *localparam int WAYS = \([0-9][0-9]*\);.*/\1/p' $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)))
gatesim_macros = $(if $(gatesim_sizing_ways),$(shell echo $$(( 8 * $(gatesim_sizing_ways) + 4 ))))

# $(call gatesim,LOG,PASS_LINE,ARGUMENTS)
# One run, four states, no specify blocks. It passes on exit 0 with its pass line in the log.
define gatesim
	@mkdir -p $(dir $(1))
	@echo "gatesim: $(1)"
	@TIMEFORMAT='run time %R s'; { time $(PINNED) $(POPPY) sim -nospecify --threads $(GATESIM_THREADS) $(3) > $(1) 2>&1; } 2>> $(1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then tail -40 $(1); echo "FAIL: $(1) (exit $$status)"; exit 1; fi
	@grep -h '^$(2)\|^chain lengths\|^run time' $(1)
endef

# $(call gatesim_fails,LOG,FAIL_LINE,ARGUMENTS)
# One run on a bad input, which must fail with the line given.
define gatesim_fails
	@mkdir -p $(dir $(1))
	@echo "gatesim on a bad input: $(1)"
	@TIMEFORMAT='run time %R s'; { time $(PINNED) $(POPPY) sim -nospecify --threads $(GATESIM_THREADS) $(3) > $(1) 2>&1; } 2>> $(1); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then tail -40 $(1); echo "FAIL: $(1) passed a bad input"; exit 1; fi; \
	  if ! grep -q '$(2)' $(1); then tail -40 $(1); echo "FAIL: $(1) failed, but without '$(2)'"; exit 1; fi
	@grep -h '$(2)' $(1) | head -5
endef

.PHONY: gatesim gatesim-fails scan-shift xprop-reset bist-rtl bist-netlist scan-shift-fails xprop-reset-fails \
  bist-netlist-fails scan-protocol-fails scan-capture-fails idcode-read idcode-read-fails
gatesim: scan-shift scan-capture xprop-reset bist-rtl bist-netlist idcode-read
gatesim-fails: scan-shift-fails scan-protocol-fails scan-capture-fails scan-capture-rtl-fails xprop-reset-fails \
  bist-netlist-fails idcode-read-fails

# netlists of the placed databases
$(GATESIM_BUILD)/netlist/mapping_slice.v: $(GATESIM_SLICE_DB) flow/common/netlist.tcl
	$(call layout,flow/common/netlist.tcl,$(GATESIM_BUILD)/netlist/mapping_slice.log,FLOW_DB=$< FLOW_NETLIST_OUT=$@)

$(GATESIM_BUILD)/netlist/mapping_engine.v: $(GATESIM_TOP_DB) flow/common/netlist.tcl
	$(call layout,flow/common/netlist.tcl,$(GATESIM_BUILD)/netlist/mapping_engine.log,FLOW_DB=$< FLOW_NETLIST_OUT=$@)

$(GATESIM_FLAVOURS): scripts/cell_flavours.tcl $(GATESIM_CELL_MODELS)
	@mkdir -p $(@D)
	$(PINNED) tclsh scripts/cell_flavours.tcl $@ $(GATESIM_CELL_MODELS)

# chain tables traced from the netlists: order, length in shift cycles and inversion of every chain,
# and (*.elements, written with the table) each element's shift position, clock pin and inversion
$(GATESIM_BUILD)/slice_chains.table: $(GATESIM_SLICE_NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	$(PINNED) tclsh scripts/scan_chains.tcl $(GATESIM_BUILD)/slice_chains.txt mapping_slice $(GATESIM_SLICE_CHAINS) $(GATESIM_SLICE_NETLIST)

$(GATESIM_BUILD)/engine_chains.table: $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	$(PINNED) tclsh scripts/scan_chains.tcl $(GATESIM_BUILD)/engine_chains.txt mapping_engine $(GATESIM_TOP_CHAINS) \
	  $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST)

# scan shift through every chain of the slice, then of the top with the slices' netlists; at the top,
# load, capture (tck alone) and unload of the test port's patterns; scan_en under the scan protocol
GATESIM_SLICE_SCAN := tests/scan_protocol_monitor.sv tests/scan_shift_tb.sv tests/scan_harness_slice.sv $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_CELLS) $(GATESIM_MACROS) --top scan_shift_tb -G CHAINS=$(GATESIM_SLICE_CHAINS) -G CAPTURE=0 -G LEVEL_PINS=1 \
  +chains=$(GATESIM_BUILD)/slice_chains.table +elements=$(GATESIM_BUILD)/slice_chains.elements
GATESIM_ENGINE_SCAN := tests/scan_protocol_monitor.sv tests/scan_shift_tb.sv tests/scan_harness_engine.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_CELLS) $(GATESIM_MACROS) --top scan_shift_tb -G CHAINS=$(GATESIM_TOP_CHAINS) -G CAPTURE=1 \
  $(call gatesim_idcode,$(GATESIM_IDCODE)) +chains=$(GATESIM_BUILD)/engine_chains.table \
  +elements=$(GATESIM_BUILD)/engine_chains.elements

scan-shift: $(GATESIM_BUILD)/slice_chains.table $(GATESIM_BUILD)/engine_chains.table $(GATESIM_FLAVOURS)
	$(call gatesim,$(GATESIM_BUILD)/scan_shift_slice.log,SCAN SHIFT PASS,$(GATESIM_SLICE_SCAN))
	$(call gatesim,$(GATESIM_BUILD)/scan_shift_engine.log,SCAN SHIFT PASS,$(GATESIM_ENGINE_SCAN))

# control outputs after reset from an all-unknown start, on the RTL and on the netlist of each level
xprop-reset: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS)
	$(call gatesim,$(GATESIM_BUILD)/xprop_slice_rtl.log,XPROP PASS,\
	  $(GATESIM_SLICE_RTL) tests/slice_xprop_tb.sv $(GATESIM_MACROS) $(GATESIM_CELL_MODELS) --top slice_xprop_tb)
	$(call gatesim,$(GATESIM_BUILD)/xprop_slice_netlist.log,XPROP PASS,\
	  $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)) $(GATESIM_RTL)/mapping_pkg.sv tests/slice_xprop_tb.sv $(GATESIM_SLICE_NETLIST) $(GATESIM_CELLS) $(GATESIM_MACROS) \
	  --top slice_xprop_tb -G WAYS=$(gatesim_ways))
	$(call gatesim,$(GATESIM_BUILD)/xprop_engine_rtl.log,XPROP PASS,\
	  $(GATESIM_ENGINE_RTL) tests/xprop_tb.sv $(GATESIM_MACROS) $(GATESIM_CELL_MODELS) --top xprop_tb)
	$(call gatesim,$(GATESIM_BUILD)/xprop_engine_netlist.log,XPROP PASS,\
	  tests/xprop_tb.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) $(GATESIM_CELLS) $(GATESIM_MACROS) --top xprop_tb)

# March C- on every macro through the test access port
bist-rtl: $(GATESIM_CELL_MODELS)
	$(call gatesim,$(GATESIM_BUILD)/bist_rtl.log,BIST PASS: done$(comma) and all $(gatesim_macros) macros passed,\
	  $(GATESIM_ENGINE_RTL) tests/bist_tap_tb.sv $(GATESIM_MACROS) $(GATESIM_CELL_MODELS) --top bist_tap_tb \
	  $(call gatesim_idcode,$(GATESIM_IDCODE)))

GATESIM_ENGINE_TAP = $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)) $(GATESIM_RTL)/mapping_pkg.sv tests/bist_tap_tb.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_CELLS) $(GATESIM_MACROS) --top bist_tap_tb -G WAYS=$(gatesim_ways)

bist-netlist: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS)
	$(call gatesim,$(GATESIM_BUILD)/bist_netlist.log,BIST PASS: done$(comma) and all $(gatesim_macros) macros passed,\
	  $(GATESIM_ENGINE_TAP) $(call gatesim_idcode,$(GATESIM_IDCODE)))

# the identification register through the test access port, after the TAP reset and after its
# instruction, without a memory test
idcode-read: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS)
	$(call gatesim,$(GATESIM_BUILD)/idcode_read.log,IDCODE PASS 32.h$(call gatesim_hex,$(GATESIM_IDCODE)) after,\
	  $(GATESIM_ENGINE_TAP) $(call gatesim_idcode,$(GATESIM_IDCODE)) +idcode_only)

# bad inputs, each of which must fail its check: a chain register whose scan enable is tied low, one
# whose scan input is open, a top register that loses its data input, and a macro with a stuck bit
GATESIM_BAD := $(GATESIM_BUILD)/bad

scan-shift-fails: $(GATESIM_BUILD)/slice_chains.table $(GATESIM_FLAVOURS)
	@mkdir -p $(GATESIM_BAD)
	name=$$(awk '/^chain 3 / {found = 1; next} found && ++count == 400 {print $$2; exit}' $(GATESIM_BUILD)/slice_chains.txt); \
	  awk -v name="$$name" '($$2 == name || $$2 == "\\" name) {hit = 1} hit && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); hit = 0; done = 1} \
	  {print} END {exit !done}' $(GATESIM_SLICE_NETLIST) > $(GATESIM_BAD)/slice_scan_enable.v
	$(call gatesim_fails,$(GATESIM_BAD)/scan_shift_slice.log,chain 3: .* bits wrong at scan_out,\
	  $(subst $(GATESIM_SLICE_NETLIST),$(GATESIM_BAD)/slice_scan_enable.v,$(GATESIM_SLICE_SCAN)))
	name=$$(awk '/^chain 5 / {found = 1; next} found && ++count == 200 {print $$2; exit}' $(GATESIM_BUILD)/slice_chains.txt); \
	  awk -v name="$$name" '($$2 == name || $$2 == "\\" name) {hit = 1} hit && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); hit = 0; done = 1} \
	  {print} END {exit !done}' $(GATESIM_SLICE_NETLIST) > $(GATESIM_BAD)/slice_open_chain.v
	if $(PINNED) tclsh scripts/scan_chains.tcl $(GATESIM_BAD)/slice_open_chain.txt mapping_slice $(GATESIM_SLICE_CHAINS) \
	  $(GATESIM_BAD)/slice_open_chain.v > $(GATESIM_BAD)/slice_open_chain.log 2>&1; then \
	  echo "FAIL: the chain trace passed an open chain"; exit 1; fi
	grep 'chain 5: 0 continuations after 199 elements' $(GATESIM_BAD)/slice_open_chain.log

# a tester that breaks the scan protocol, on the engine's good netlist: scan_en rising 6 ns into its dead
# cycle, falling 1 ns into the last shift cycle of a load, rising in the capture cycle while tck is high;
# then two that change scan_en only in dead cycles but leave out a change, so that it stays at 1
# through the first capture or at 0 through the first unload
scan-protocol-fails: $(GATESIM_BUILD)/slice_chains.table $(GATESIM_BUILD)/engine_chains.table $(GATESIM_FLAVOURS)
	@mkdir -p $(GATESIM_BAD)
	$(call gatesim_fails,$(GATESIM_BAD)/scan_protocol_late.log,scan protocol: scan_en changed 6.000 ns into dead cycle,\
	  $(GATESIM_ENGINE_SCAN) +protocol_fault=late)
	$(call gatesim_fails,$(GATESIM_BAD)/scan_protocol_shift.log,scan protocol: scan_en changed 1.000 ns into cycle [0-9]*. in which clk ring_clk tck pulsed,\
	  $(GATESIM_ENGINE_SCAN) +protocol_fault=shift)
	$(call gatesim_fails,$(GATESIM_BAD)/scan_protocol_capture.log,scan protocol: scan_en changed 2.500 ns into cycle [0-9]*. in which tck pulsed,\
	  $(GATESIM_ENGINE_SCAN) +protocol_fault=capture)
	$(call gatesim_fails,$(GATESIM_BAD)/scan_protocol_capture_level.log,scan protocol: scan_en at 1 in capture cycle [0-9]*. in which tck pulsed,\
	  $(GATESIM_ENGINE_SCAN) +protocol_fault=capture_level)
	$(call gatesim_fails,$(GATESIM_BAD)/scan_protocol_shift_level.log,scan protocol: scan_en at 0 in shift cycle [0-9]*$$,\
	  $(GATESIM_ENGINE_SCAN) +protocol_fault=shift_level)
	@for log in late shift capture capture_level shift_level; do \
	  if grep -q '^SCAN SHIFT PASS' $(GATESIM_BAD)/scan_protocol_$$log.log; then echo "FAIL: pass line after a protocol fault"; exit 1; fi; done
	@for log in late shift capture; do \
	  test "$$(grep -c 'scan protocol: scan_en changed' $(GATESIM_BAD)/scan_protocol_$$log.log)" = 1 || \
	    { echo "FAIL: $(GATESIM_BAD)/scan_protocol_$$log.log: not exactly one refused change"; exit 1; }; done
	@for log in capture_level shift_level; do \
	  test "$$(grep -c 'scan protocol: scan_en changed' $(GATESIM_BAD)/scan_protocol_$$log.log)" = 0 || \
	    { echo "FAIL: $(GATESIM_BAD)/scan_protocol_$$log.log: a refused change, where only the level is wrong"; exit 1; }; done
	@test "$$(grep -c 'scan protocol: scan_en at 1 in capture cycle' $(GATESIM_BAD)/scan_protocol_capture_level.log)" = 1 || \
	  { echo "FAIL: $(GATESIM_BAD)/scan_protocol_capture_level.log: not exactly one capture cycle at the wrong level"; exit 1; }

# an engine netlist whose tdo register has its data input tied to 0: the first pattern predicts 1
scan-capture-fails: $(GATESIM_BUILD)/slice_chains.table $(GATESIM_BUILD)/engine_chains.table $(GATESIM_FLAVOURS)
	@mkdir -p $(GATESIM_BAD)
	awk -v name='u_tap/tdo$$_DFF_N_' '($$2 == name || $$2 == "\\" name) {hit = 1} hit && /\.D\(/ {sub(/\.D\([^)]*\)/, ".D(1\047b0)"); hit = 0; done = 1} \
	  {print} END {exit !done}' $(GATESIM_TOP_NETLIST) > $(GATESIM_BAD)/engine_tdo_tied.v
	$(call gatesim_fails,$(GATESIM_BAD)/scan_capture_engine.log,pattern 0: u_tap/tdo.* holds 0 after the capture. expected 1,\
	  $(subst $(GATESIM_TOP_NETLIST),$(GATESIM_BAD)/engine_tdo_tied.v,$(GATESIM_ENGINE_SCAN)))

xprop-reset-fails: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS)
	@mkdir -p $(GATESIM_BAD)
	name=$$(awk '$$1 ~ /^SDF/ && $$2 ~ /s_desc_tready/ {sub(/^\\/, "", $$2); print $$2; exit}' $(GATESIM_TOP_NETLIST)); \
	  test -n "$$name"; \
	  awk -v name="$$name" '($$2 == name || $$2 == "\\" name) {hit = 1} hit && /\.D\(/ {sub(/\.D\([^)]*\)/, ".D()"); hit = 0; done = 1} \
	  {print} END {exit !done}' $(GATESIM_TOP_NETLIST) > $(GATESIM_BAD)/engine_open_input.v
	$(call gatesim_fails,$(GATESIM_BAD)/xprop_engine_netlist.log,s_desc_tready is x after its reset,\
	  tests/xprop_tb.sv $(GATESIM_BAD)/engine_open_input.v $(GATESIM_SLICE_NETLIST) $(GATESIM_CELLS) $(GATESIM_MACROS) \
	  --top xprop_tb)

bist-netlist-fails: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS) tests/cases/fakeram_stuck_bit.vh
	@mkdir -p $(GATESIM_BAD)
	sed -e '/reg \[63:0\] storage \[0:255\];/r tests/cases/fakeram_stuck_bit.vh' \
	  -e 's/storage\[addr_in\] <= wd_in;/storage[addr_in] <= written(wd_in, addr_in);/' \
	  models/fakeram_256x64.v > $(GATESIM_BAD)/fakeram_256x64.v
	grep -q 'written(wd_in, addr_in)' $(GATESIM_BAD)/fakeram_256x64.v
	grep -q 'fault_macro_select.vh' $(GATESIM_BAD)/fakeram_256x64.v
	$(call gatesim_fails,$(GATESIM_BAD)/bist_netlist.log,slice 2 reverse way 1. is 1,\
	  $(GATESIM_RTL)/sizing/$(notdir $(SIZING_SV)) $(GATESIM_RTL)/mapping_pkg.sv tests/bist_tap_tb.sv $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) $(GATESIM_CELLS) \
	  $(GATESIM_BAD)/fakeram_256x64.v models/fakeregfile_128x64.v --top bist_tap_tb -G WAYS=$(gatesim_ways) \
	  $(call gatesim_idcode,$(GATESIM_IDCODE)) '+fault_macro=u_slice2.u_reverse_table/g_way[1].u_ram/u_macro')
	test "$$(grep -c '^fail flag' $(GATESIM_BAD)/bist_netlist.log)" = 1

GATESIM_IDCODE_REFUSED = ^IDCODE read 32.h$(call gatesim_hex,$(GATESIM_IDCODE))$(comma) expected \
  32.h$(call gatesim_hex,$(GATESIM_IDCODE_OTHER))$$

# the other revision's code expected of the same netlist: both reads must give this netlist's own code
# and refuse the other, and the run must end without its pass line
idcode-read-fails: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_FLAVOURS)
	@mkdir -p $(GATESIM_BAD)
	$(call gatesim_fails,$(GATESIM_BAD)/idcode_read.log,$(GATESIM_IDCODE_REFUSED),\
	  $(GATESIM_ENGINE_TAP) $(call gatesim_idcode,$(GATESIM_IDCODE_OTHER)) +idcode_only)
	@if grep -q '^IDCODE PASS' $(GATESIM_BAD)/idcode_read.log; then echo "FAIL: pass line after a wrong code"; exit 1; fi
	@test "$$(grep -c '^IDCODE read' $(GATESIM_BAD)/idcode_read.log)" = 2 || \
	  { echo "FAIL: $(GATESIM_BAD)/idcode_read.log: not exactly two refused reads"; exit 1; }

# Capture of every clock domain of each level (the slice: clk; the engine: clk, ring_clk and tck),
# predicted by the RTL into which the loaded state is deposited by the names of the chain order view.
# The view is written here from the chain trace of the netlists under test, by the script and
# arguments with which the hand-off writes its own, so that on the hand-off's netlists it is the same
# file; GATESIM_SLICE_VIEW and GATESIM_TOP_VIEW name another view, such as the hand-off's.
GATESIM_CAPTURE := $(GATESIM_BUILD)/capture
GATESIM_SLICE_VIEW ?= $(GATESIM_BUILD)/mapping_slice_scan_chains.txt
GATESIM_TOP_VIEW ?= $(GATESIM_BUILD)/mapping_engine_scan_chains.txt
GATESIM_CAPTURE_STATES := 16

$(GATESIM_BUILD)/mapping_slice_scan_chains.txt: $(GATESIM_BUILD)/slice_chains.table scripts/chain_order.tcl
	$(PINNED) tclsh scripts/chain_order.tcl $(GATESIM_BUILD)/slice_chains.txt mapping_slice $(GATESIM_SLICE_CHAINS) $@

$(GATESIM_BUILD)/mapping_engine_scan_chains.txt: $(GATESIM_BUILD)/engine_chains.table scripts/chain_order.tcl
	$(PINNED) tclsh scripts/chain_order.tcl $(GATESIM_BUILD)/engine_chains.txt mapping_engine $(GATESIM_TOP_CHAINS) $@

# The RTL and the netlists are compiled together, so the netlists' two modules are renamed in a copy.
# The copy must rename exactly one module of the slice, and one module and four instances at the top.
$(GATESIM_CAPTURE)/mapping_slice.v: $(GATESIM_SLICE_NETLIST)
	@mkdir -p $(@D)
	awk '/^module mapping_slice[ (]/ {sub(/^module mapping_slice/, "module gate_mapping_slice"); renamed++} {print} \
	  END {exit renamed != 1}' $< > $@.new
	mv $@.new $@

$(GATESIM_CAPTURE)/mapping_engine.v: $(GATESIM_TOP_NETLIST)
	@mkdir -p $(@D)
	awk '/^module mapping_engine[ (]/ {sub(/^module mapping_engine/, "module gate_mapping_engine"); modules++} \
	  /^ *mapping_slice [^ ]+ \(/ {sub(/mapping_slice/, "gate_mapping_slice"); instances++} {print} \
	  END {exit modules != 1 || instances != 4}' $< > $@.new
	mv $@.new $@

# The register variables of each level's RTL, as Yosys's SystemVerilog frontend elaborates and
# flattens it, with the cells and macros as black boxes. Every one of them must have a bit in the
# view, and the view must name no other variable.
GATESIM_YOSYS ?= yosys
gatesim_registers = $(PINNED) $(GATESIM_YOSYS) -q -p "read_slang tests/capture_blackboxes.sv $(2) --top $(3) --ignore-assertions; \
  proc; memory; flatten; tee -q -o $(1).new select -list t:\$$*dff* %x:+[Q] t:\$$*dff* %d" > $(1).log 2>&1 || \
  { tail -20 $(1).log; echo "FAIL: the RTL's registers of $(3) were not listed"; exit 1; }; mv $(1).new $(1)

$(GATESIM_CAPTURE)/slice_registers.txt: $(GATESIM_SLICE_RTL) tests/capture_blackboxes.sv
	@mkdir -p $(@D)
	$(call gatesim_registers,$@,$(GATESIM_SLICE_RTL),mapping_slice)

$(GATESIM_CAPTURE)/engine_registers.txt: $(GATESIM_ENGINE_RTL) tests/capture_blackboxes.sv
	@mkdir -p $(@D)
	$(call gatesim_registers,$@,$(GATESIM_ENGINE_RTL),mapping_engine)

# deposit and readback code of each view, generated into a folder of its own
$(GATESIM_CAPTURE)/slice/capture_deposit.svh: $(GATESIM_SLICE_VIEW) $(GATESIM_SLICE_NETLIST) $(GATESIM_CAPTURE)/slice_registers.txt \
  scripts/capture_deposit.tcl
	@mkdir -p $(@D)
	$(PINNED) tclsh scripts/capture_deposit.tcl -registers $(GATESIM_CAPTURE)/slice_registers.txt $@ $< mapping_slice \
	  $(GATESIM_SLICE_NETLIST)

$(GATESIM_CAPTURE)/engine/capture_deposit.svh: $(GATESIM_TOP_VIEW) $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_CAPTURE)/engine_registers.txt scripts/capture_deposit.tcl
	@mkdir -p $(@D)
	$(PINNED) tclsh scripts/capture_deposit.tcl -registers $(GATESIM_CAPTURE)/engine_registers.txt $@ $< mapping_engine \
	  $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST)

# $(call gatesim_slice_capture,DEPOSIT_FOLDER) and $(call gatesim_engine_capture,DEPOSIT_FOLDER)
gatesim_slice_capture = $(GATESIM_SLICE_RTL) tests/capture_reference_slice.sv tests/scan_protocol_monitor.sv \
  tests/scan_capture_tb.sv tests/scan_harness_slice.sv $(GATESIM_CAPTURE)/mapping_slice.v $(GATESIM_CELLS) $(GATESIM_MACROS) \
  --top scan_capture_tb -G CHAINS=$(GATESIM_SLICE_CHAINS) -G LEVEL_PINS=1 -G STATES=$(GATESIM_CAPTURE_STATES) \
  +define+SCAN_HARNESS_SLICE=gate_mapping_slice +incdir+$(1) +chains=$(GATESIM_BUILD)/slice_chains.table \
  +elements=$(GATESIM_BUILD)/slice_chains.elements
gatesim_engine_capture = $(GATESIM_ENGINE_RTL) tests/capture_reference_engine.sv tests/scan_protocol_monitor.sv \
  tests/scan_capture_tb.sv tests/scan_harness_engine.sv $(GATESIM_CAPTURE)/mapping_engine.v $(GATESIM_CAPTURE)/mapping_slice.v \
  $(GATESIM_CELLS) $(GATESIM_MACROS) --top scan_capture_tb -G CHAINS=$(GATESIM_TOP_CHAINS) -G LEVEL_PINS=7 \
  -G STATES=$(GATESIM_CAPTURE_STATES) +define+SCAN_HARNESS_ENGINE=gate_mapping_engine +incdir+$(1) \
  +chains=$(GATESIM_BUILD)/engine_chains.table +elements=$(GATESIM_BUILD)/engine_chains.elements

GATESIM_CAPTURE_INPUTS := $(GATESIM_BUILD)/slice_chains.table $(GATESIM_BUILD)/engine_chains.table $(GATESIM_FLAVOURS) \
  $(GATESIM_CAPTURE)/mapping_slice.v $(GATESIM_CAPTURE)/mapping_engine.v

.PHONY: scan-capture scan-capture-rtl-fails
scan-capture: $(GATESIM_CAPTURE_INPUTS) $(GATESIM_CAPTURE)/slice/capture_deposit.svh $(GATESIM_CAPTURE)/engine/capture_deposit.svh
	$(call gatesim,$(GATESIM_BUILD)/scan_capture_slice.log,SCAN CAPTURE PASS,$(call gatesim_slice_capture,$(GATESIM_CAPTURE)/slice))
	@grep -h '^domain\|^view:' $(GATESIM_BUILD)/scan_capture_slice.log
	$(call gatesim,$(GATESIM_BUILD)/scan_capture_engine.log,SCAN CAPTURE PASS,$(call gatesim_engine_capture,$(GATESIM_CAPTURE)/engine))
	@grep -h '^domain\|^view:' $(GATESIM_BUILD)/scan_capture_engine.log

# bad inputs of the capture check: the slice's view with chain 3's register names in reverse order,
# and with two registers' names exchanged; the engine with every capture on another domain than the
# one that the RTL is clocked on. Each must give wrong bits in every domain that it touches.
GATESIM_CAPTURE_WRONG = ^domain $(1): [0-9]* states, [0-9]* register bits compared, [1-9][0-9]* wrong
GATESIM_SWAPPED_PAIR := u_hit/result_key[0]$$_DFF_P_ u_hit/result_key[1]$$_DFF_P_

$(GATESIM_BAD)/capture_reversed/mapping_slice_scan_chains.txt: $(GATESIM_SLICE_VIEW)
	@mkdir -p $(@D)
	awk 'NR == FNR {if (/^chain /) chain = $$2; else if (chain == 3 && $$2 == "register") names[++count] = $$4 " " $$5; next} \
	  /^chain / {chain = $$2} chain == 3 && $$2 == "register" {$$4 = ""; $$5 = ""; sub(/  *$$/, ""); \
	  $$0 = "  " $$1 " " $$2 " " $$3 " " names[count--]; done++} {print} END {exit done < 2}' $< $< > $@

$(GATESIM_BAD)/capture_swapped/mapping_slice_scan_chains.txt: $(GATESIM_SLICE_VIEW)
	@mkdir -p $(@D)
	awk -v first='$(word 1,$(GATESIM_SWAPPED_PAIR))' -v second='$(word 2,$(GATESIM_SWAPPED_PAIR))' \
	  '$$4 == first {$$4 = second; $$0 = "  " $$0; done++; print; next} $$4 == second {$$4 = first; $$0 = "  " $$0; done++} \
	  {print} END {exit done != 2}' $< > $@

$(GATESIM_BAD)/capture_%/capture_deposit.svh: $(GATESIM_BAD)/capture_%/mapping_slice_scan_chains.txt \
  $(GATESIM_CAPTURE)/slice_registers.txt scripts/capture_deposit.tcl
	$(PINNED) tclsh scripts/capture_deposit.tcl -registers $(GATESIM_CAPTURE)/slice_registers.txt $@ $< mapping_slice \
	  $(GATESIM_SLICE_NETLIST)

scan-capture-rtl-fails: $(GATESIM_CAPTURE_INPUTS) $(GATESIM_BAD)/capture_reversed/capture_deposit.svh \
  $(GATESIM_BAD)/capture_swapped/capture_deposit.svh $(GATESIM_CAPTURE)/engine/capture_deposit.svh
	$(call gatesim_fails,$(GATESIM_BAD)/scan_capture_reversed.log,$(call GATESIM_CAPTURE_WRONG,clk),\
	  $(call gatesim_slice_capture,$(GATESIM_BAD)/capture_reversed))
	$(call gatesim_fails,$(GATESIM_BAD)/scan_capture_swapped.log,$(call GATESIM_CAPTURE_WRONG,clk),\
	  $(call gatesim_slice_capture,$(GATESIM_BAD)/capture_swapped))
	$(call gatesim_fails,$(GATESIM_BAD)/scan_capture_domain.log,$(call GATESIM_CAPTURE_WRONG,clk),\
	  $(call gatesim_engine_capture,$(GATESIM_CAPTURE)/engine) +capture_fault=domain)
	@for domain in ring_clk tck; do grep -q "$(call GATESIM_CAPTURE_WRONG,$$domain)" $(GATESIM_BAD)/scan_capture_domain.log || \
	  { echo "FAIL: $(GATESIM_BAD)/scan_capture_domain.log: no wrong bit in the $$domain captures"; exit 1; }; done
	@for log in reversed swapped domain; do \
	  if grep -q '^SCAN CAPTURE PASS' $(GATESIM_BAD)/scan_capture_$$log.log; then echo "FAIL: pass line on a bad input"; exit 1; fi; done
