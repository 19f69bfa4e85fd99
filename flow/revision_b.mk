# revision B of the top, a metal-only change made with the spare cells of Release 1.1: the revised
# sources, the check of the rebuilt base against Release 1.1's checksums, the reference netlist for
# equivalence, and the ECO stage on a copy of the base's routed top, to revision B's final database,
# DEF, netlist, parasitics and GDS in a build folder of its own
# Kept in the tree but not in the build or CI, since the six-way engine is laid out again: these
# stages run at commit 55da122 (where the top-level Makefile includes this file), on a build of
# Release 1.1; paths count from the repository's root. Each stage is redone when the content of its inputs changes (content_stamp of tools/tools.mk).
# The base's stages are never rebuilt here: every ECO stage first checks the base against
# eco/release_1.1.sha256, and the base's databases stay as they are (the frozen check's start).

REVB_BUILD ?= build/revision_b
REVB_SRC := $(REVB_BUILD)/src
REVB_ECO := $(REVB_BUILD)/eco
REVB_PATCH := eco/revision_b.patch
REVB_RELEASE_SUMS := eco/release_1.1.sha256
# metal ranges that the changed nets may take, lowest first; the first that routes them cleanly is used
REVB_LAYER_TRIES := M2-M3 M2-M4 M2-M5

# the revised sources: a copy of the RTL and of the top's bench with the patch applied, and a design
# description that names them (every other file as the base's)
# The revision is of the six-way engine: its patch edits the six-way sizing file, and the bench reads the
# code from the package, so the copy of the bench is not patched.
REVB_SIZING := rtl/sizing/mapping_sizing_w6.sv
REVB_COPIED := $(wildcard rtl/*.sv) $(REVB_SIZING) tb/mapping_engine_tb.sv design.json
$(REVB_BUILD)/src.stamp: FORCE
	$(call content_stamp,$(REVB_COPIED) $(REVB_PATCH),)
$(REVB_SRC)/design.json: $(REVB_BUILD)/src.stamp
	rm -rf $(REVB_SRC); mkdir -p $(REVB_SRC)/rtl/sizing $(REVB_SRC)/tb
	cp rtl/*.sv $(REVB_SRC)/rtl/
	cp $(REVB_SIZING) $(REVB_SRC)/rtl/sizing/
	cp tb/mapping_engine_tb.sv $(REVB_SRC)/tb/
	patch --no-backup-if-mismatch -d $(REVB_SRC) -p1 < $(REVB_PATCH)
	grep -q "IDCODE = 32'h2A5E_1001" $(REVB_SRC)/$(REVB_SIZING)
	grep -q "IDCODE = mapping_sizing_pkg::IDCODE" $(REVB_SRC)/rtl/mapping_pkg.sv
	sed -e 's|"rtl/|"$(REVB_SRC)/rtl/|' -e 's|"tb/mapping_engine_tb.sv"|"$(REVB_SRC)/tb/mapping_engine_tb.sv"|' \
	  design.json > $@.new
	grep -q '"$(REVB_SRC)/tb/mapping_engine_tb.sv"' $@.new
	mv $@.new $@

REVB_TOP_RTL := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(TOP_RTL))
.PHONY: revision-b-src revision-b-synth revision-b-base revision-b-base-fails revision-b-eco revision-b-layout
revision-b-src: $(REVB_SRC)/design.json

# the rebuilt base must equal Release 1.1: its final databases, DEFs and GDS of both levels
$(REVB_BUILD)/base.ok: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds \
  $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(REVB_RELEASE_SUMS) scripts/check_base.sh
	@mkdir -p $(@D)
	scripts/check_base.sh $(REVB_RELEASE_SUMS) build > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new; mv $@.new $@
revision-b-base: $(REVB_BUILD)/base.ok

# the check on a base that differs: the top's final DEF with one more comment line, the other five
# files as built; it must fail and name that file
revision-b-base-fails:
	rm -rf $(REVB_BUILD)/bad_base; mkdir -p $(REVB_BUILD)/bad_base/mapping_slice $(REVB_BUILD)/bad_base/mapping_engine
	for f in mapping_slice/final.odb mapping_slice/final.def mapping_slice/final.gds mapping_engine/final.odb \
	  mapping_engine/final.gds; do ln -s $(abspath build)/$$f $(REVB_BUILD)/bad_base/$$f; done
	{ cat $(TOP_BUILD)/final.def; echo '# one line more'; } > $(REVB_BUILD)/bad_base/mapping_engine/final.def
	if scripts/check_base.sh $(REVB_RELEASE_SUMS) $(REVB_BUILD)/bad_base > $(REVB_BUILD)/bad_base.log 2>&1; then \
	  cat $(REVB_BUILD)/bad_base.log; echo "FAIL: the base check passed a base that differs"; exit 1; fi
	grep 'FAIL: mapping_engine/final.def' $(REVB_BUILD)/bad_base.log
	@echo "failed as it must: $$(grep -m1 '^FAIL' $(REVB_BUILD)/bad_base.log)"

# the revised RTL synthesized as the reference for equivalence only, as the base's is, with the
# slices as hardened blocks; it is never laid out
$(REVB_BUILD)/synth/synth.stamp: $(SLICE_LEF) $(SLICE_SLOW_LIB) $(REVB_SRC)/design.json FORCE
	$(call content_stamp,$(REVB_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/top.mk $(SLICE_LEF) $(SLICE_SLOW_LIB),$(REVB_TOP_RTL))
$(REVB_BUILD)/synth/synth.v: $(REVB_BUILD)/synth/synth.stamp
	$(call synthesize_top,$(REVB_TOP_RTL),$(TOP_SDC),$(REVB_BUILD)/synth,$(SLICE_LEF),$(SLICE_SLOW_LIB))
revision-b-synth: $(REVB_BUILD)/synth/synth.v

# logic derivation: the registers whose captured value changes, read in the base's routed netlist
$(REVB_ECO)/derive.stamp: $(REVB_BUILD)/base.ok $(REVB_SRC)/design.json FORCE
	$(call content_stamp,$(TOP_BUILD)/final.v $(REVB_SIZING) $(REVB_SRC)/$(REVB_SIZING) rtl/tap_port.sv \
	  rtl/tap_controller.sv scripts/eco_derive.py,$(TYPICAL_LIBS))
$(REVB_ECO)/edits.txt: $(REVB_ECO)/derive.stamp
	$(PINNED) python3 scripts/eco_derive.py $(TOP_BUILD)/final.v $(REVB_SIZING) $(REVB_SRC)/$(REVB_SIZING) \
	  rtl/tap_port.sv rtl/tap_controller.sv $@.new $(REVB_ECO)/derivation.txt $(TYPICAL_LIBS) > $(REVB_ECO)/derive.log 2>&1 \
	  || { tail -5 $(REVB_ECO)/derive.log; exit 1; }
	@tail -1 $(REVB_ECO)/derive.log; mv $@.new $@

revb_eco_env = FLOW_DIR=flow FLOW_DESIGN=mapping_engine ECO_OUT=$(REVB_ECO) \
  KIT_SRAM_LEFS='$(SRAM_LEFS) $(SLICE_LEF)'

# the named edits on a copy of the base's routed top, with spares chosen by query
$(REVB_ECO)/eco.stamp: $(REVB_ECO)/edits.txt FORCE
	$(call content_stamp,$(REVB_ECO)/edits.txt $(TOP_BUILD)/final.odb flow/revision_b/eco.tcl flow/common/spares.tcl \
	  flow/mapping_engine/config.tcl,)
$(REVB_ECO)/patched.odb $(REVB_ECO)/patched.def $(REVB_ECO)/changed_nets.txt $(REVB_ECO)/core_area.txt &: $(REVB_ECO)/eco.stamp
	$(call layout,flow/revision_b/eco.tcl,$(REVB_ECO)/logs/eco.log,\
	  $(revb_eco_env) FLOW_DB=$(TOP_BUILD)/final.odb ECO_EDITS=$(REVB_ECO)/edits.txt)

# the changed nets routed in a scratch session with every other wire held, then spliced
$(REVB_ECO)/route.stamp: $(REVB_ECO)/patched.def FORCE
	$(call content_stamp,$(REVB_ECO)/patched.def $(REVB_ECO)/changed_nets.txt flow/revision_b/route.tcl \
	  $(SLICE_LEF),$(REVB_LAYER_TRIES))
$(REVB_ECO)/routed_changed.def: $(REVB_ECO)/route.stamp
	$(call layout,flow/revision_b/route.tcl,$(REVB_ECO)/logs/route.log,\
	  $(revb_eco_env) ECO_LAYER_TRIES='$(REVB_LAYER_TRIES)')

$(REVB_ECO)/spliced.def: $(REVB_ECO)/routed_changed.def scripts/def_splice.py
	$(PINNED) python3 scripts/def_splice.py $(REVB_ECO)/patched.def $< $(REVB_ECO)/changed_nets.txt $(TOP_BUILD)/final.def \
	  $@.new > $(REVB_ECO)/splice.log 2>&1 || { cat $(REVB_ECO)/splice.log; exit 1; }
	@cat $(REVB_ECO)/splice.log; mv $@.new $@

$(REVB_ECO)/database.stamp: $(REVB_ECO)/spliced.def FORCE
	$(call content_stamp,$(REVB_ECO)/spliced.def $(REVB_ECO)/core_area.txt flow/revision_b/database.tcl $(SLICE_LEF),)
$(REVB_ECO)/spliced.odb: $(REVB_ECO)/database.stamp
	$(call layout,flow/revision_b/database.tcl,$(REVB_ECO)/logs/database.log,$(revb_eco_env))
revision-b-eco: $(REVB_ECO)/spliced.odb

# final database, DEF, netlist, parasitics and reports, as the base's finish stage writes them
$(REVB_BUILD)/finish.stamp: $(REVB_ECO)/spliced.odb $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(REVB_ECO)/spliced.odb $(TOP_SDC) $(TOP_CORNERS_SETUP) $(TOP_FLOW)/finish.tcl,$(TOP_FINAL_CORNERS))
$(REVB_BUILD)/final.odb $(REVB_BUILD)/final.def $(REVB_BUILD)/final.v $(REVB_BUILD)/final.spef &: $(REVB_BUILD)/finish.stamp
	@mkdir -p $(REVB_BUILD)/reports
	$(call layout,$(TOP_FLOW)/finish.tcl,$(REVB_BUILD)/logs/6_finish.log,\
	  $(top_corners_env) FLOW_CORNERS='$(TOP_FINAL_CORNERS)' FLOW_DB=$(REVB_ECO)/spliced.odb \
	  RESULTS_DIR=$(REVB_BUILD) REPORTS_DIR=$(REVB_BUILD)/reports)

# GDS with Release 1.1's slices, which the change does not touch; the two additions are private, since
# a base built as this target's prerequisite (an empty build folder) would otherwise merge the
# slice's GDS into the base's top as well and fail the base check
$(REVB_BUILD)/final.gds: private SRAM_LEFS += $(SLICE_LEF)
$(REVB_BUILD)/final.gds: private CELL_GDS += $(SLICE_GDS)
$(REVB_BUILD)/final.gds: $(REVB_BUILD)/final.def $(SLICE_GDS)
	$(call stream,$<,$@,mapping_engine,$(REVB_BUILD)/logs/stream.log)

revision-b-layout: $(REVB_BUILD)/final.gds $(REVB_BUILD)/synth/synth.v

# the mask-layer list: each GDS layer in which revision B differs from Release 1.1, by a per-layer
# XOR of the two top GDS files, and the statement that no base layer differs
REVB_MASKS := $(REVB_BUILD)/mask_layers.txt
$(REVB_MASKS): $(REVB_BUILD)/base.ok $(TOP_BUILD)/final.gds $(REVB_BUILD)/final.gds scripts/gds_layer_xor.py scripts/gds_flow_layers.map
	@mkdir -p $(REVB_BUILD)/logs
	$(PINNED) $(PYTHON_EXE) scripts/gds_layer_xor.py $(TOP_BUILD)/final.gds $(REVB_BUILD)/final.gds mapping_engine \
	  $(LAYER_TECH),scripts/gds_flow_layers.map $@.xor $(THREADS) > $(REVB_BUILD)/logs/mask_layers.log 2>&1 || { tail -20 $(REVB_BUILD)/logs/mask_layers.log; exit 1; }
	{ echo "design mapping_engine mask layers of revision B against Release 1.1"; cat $@.xor; } > $@.new
	rm $@.xor; mv $@.new $@; grep '^changed layers\|^no base layer differs' $@
.PHONY: revision-b-masks
revision-b-masks: $(REVB_MASKS)

# revision B's own checks, on its final layout with Release 1.1's slice: flat timing of every mode and
# of the capture cycle, clock insertion, skew and slew, SLVT share, the outline, and the drop budget
# from the sign-off command's drop runs of revision B's top with the slice's; the gate-level scan
# test, the four-state reset, the memory test through the test port and the identification read
# (32'h2A5E1001) on revision B's netlist, and the read of the base's value on it as a bad input; the
# base's read on the base's netlist is the bad input's counterpart (gatesim of the base).
REVB_IDCODE := 32'h2A5E1001
# the identification bits that differ, whose registers' paths tools/measure.mk times before and after
REVB_CHANGED_BITS := 28 29
BASE_IDCODE := 32'h1A5E1001
REVB_IR := $(REVB_BUILD)/ir
revb_measure_vars = MEASURE_BUILD=$(REVB_BUILD)/measure MEASURE_TOP_NETLIST=$(REVB_BUILD)/final.v \
  MEASURE_TOP_SPEF=$(REVB_BUILD)/final.spef MEASURE_TOP_DEF=$(REVB_BUILD)/final.def MEASURE_TOP_DB=$(REVB_BUILD)/final.odb \
  MEASURE_IR_RUNS=$(REVB_IR)
revb_gatesim_vars = GATESIM_BUILD=$(REVB_BUILD)/gatesim GATESIM_SLICE_DB=$(SLICE_BUILD)/final.odb \
  GATESIM_TOP_DB=$(REVB_BUILD)/final.odb GATESIM_RTL=$(REVB_SRC)/rtl GATESIM_IDCODE="$(REVB_IDCODE)" \
  GATESIM_IDCODE_OTHER="$(BASE_IDCODE)"
.PHONY: revision-b-measure revision-b-gatesim revision-b-ir revision-b-handoff revision-b-checks revision-b
revision-b-measure: $(REVB_BUILD)/final.odb
	@mkdir -p $(REVB_IR)
	@for run in storm shift; do ln -sfn $(abspath $(IR_RUNS))/mapping_engine_revb_$$run $(REVB_IR)/mapping_engine_$$run; \
	  ln -sfn $(abspath $(IR_RUNS))/mapping_slice_$$run $(REVB_IR)/mapping_slice_$$run; done
	$(MAKE) --no-print-directory measure $(revb_measure_vars)

revision-b-gatesim: $(REVB_BUILD)/final.odb $(REVB_SRC)/design.json
	$(MAKE) --no-print-directory gatesim idcode-read-fails $(revb_gatesim_vars)

# sign-off's drop runs of revision B's top, storm and scan shift, beside the slice's of the base
revision-b-ir:
	$(MAKE) -j2 ir-mapping_engine_revb-storm ir-mapping_engine_revb-shift

# revision B's hand-off from its own folder: the top's views of revision B, Release 1.1's slice views,
# the spare list with the used cells marked, and the mask-layer list
revision-b-handoff: $(REVB_MASKS) $(REVB_BUILD)/final.odb
	$(MAKE) --no-print-directory handoff HANDOFF=$(REVB_BUILD)/handoff HANDOFF_CHAINS=$(REVB_BUILD)/handoff_chains \
	  HANDOFF_TOP_BUILD=$(REVB_BUILD) HANDOFF_EXTRA_VIEWS=mapping_engine/mapping_engine_mask_layers.txt \
	  HANDOFF_RUN='$(HANDOFF_RUN)'

$(REVB_BUILD)/handoff/mapping_engine/mapping_engine_mask_layers.txt: $(REVB_MASKS)
	@mkdir -p $(@D); cp $< $@

# every own check of revision B, the changed nets' spacing to clock wires with its bad input too; goes
# on past a miss and fails at the end if any missed
revision-b-checks:
	@failed=""; \
	  $(MAKE) --no-print-directory revision-b-measure || failed="$$failed measure"; \
	  $(MAKE) --no-print-directory revision-b-gatesim || failed="$$failed gatesim"; \
	  $(MAKE) --no-print-directory revision-b-handoff || failed="$$failed handoff"; \
	  $(MAKE) --no-print-directory revision-b-clock-spacing revision-b-clock-spacing-fails || failed="$$failed clock-spacing"; \
	  if [ -n "$$failed" ]; then echo "revision B's checks failed:$$failed"; exit 1; fi

# revision B from a base build: its layout, the base check first, then its sign-off, drop runs and
# own checks (the base's sign-off is make signoff's)
revision-b: revision-b-layout $(REVB_MASKS)
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/mapping_engine_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/mapping_engine_revb \
	  > build/signoff/mapping_engine_revb.log 2>&1; code=$$?; grep -m1 -o 'SIGNOFF [A-Z]*' build/signoff/mapping_engine_revb.log; \
	  $(MAKE) --no-print-directory revision-b-ir && $(MAKE) --no-print-directory revision-b-checks && exit $$code

# the derivation on the case that the plan suspects: the term 'Capture-DR with IDCODE selected' only
# inside merged gates, shown by leaving the one net that carries it out of the search; bit 29 then
# has no edit of one spare gate, and the derivation must stop and say so
.PHONY: revision-b-derive-fails
revision-b-derive-fails: $(REVB_ECO)/edits.txt
	term=$$(sed -n "s/^nets carrying T: none; nets carrying not T: \['\([^']*\)'\]$$/\1/p" $(REVB_ECO)/derivation.txt); \
	  test -n "$$term"; \
	  if $(PINNED) python3 scripts/eco_derive.py --merged "$$term" $(TOP_BUILD)/final.v $(REVB_SIZING) \
	    $(REVB_SRC)/$(REVB_SIZING) rtl/tap_port.sv rtl/tap_controller.sv $(REVB_ECO)/bad_edits.txt \
	    $(REVB_ECO)/bad_derivation.txt $(TYPICAL_LIBS) > $(REVB_ECO)/derive_fails.log 2>&1; then \
	    echo "FAIL: the derivation passed without the term's net"; exit 1; fi
	grep 'FAIL: bit 29: no rewire and no single spare gate' $(REVB_ECO)/derive_fails.log


# The changed nets' spacing to clock wires, against the spacing that each clock net's non-default
# rule sets (the scratch route held the changed nets to the LEF's spacing only). The nets come from
# the list that the ECO stage writes and the scratch route and the splice read. A run on another
# build's layout names its DEF, list and slice abstract, for example
# make revision-b-clock-spacing REVB_SPACING_DEF=OTHER/final.def REVB_SPACING_NETS=OTHER/eco/changed_nets.txt SLICE_LEF=...
REVB_SPACING ?= $(REVB_BUILD)/clock_spacing
REVB_SPACING_DEF ?= $(REVB_BUILD)/final.def
REVB_SPACING_NETS ?= $(REVB_ECO)/changed_nets.txt
# centre to centre on M2 for the bad input: two 18 nm wires at the LEF's 18 nm spacing
REVB_SPACING_BAD_OFFSET := 36
# $(call revb_clock_spacing,DEF,REPORT)
define revb_clock_spacing
KIT_SRAM_LEFS='$(SRAM_LEFS) $(SLICE_LEF)' SPACING_DEF=$(1) SPACING_NETS=$(REVB_SPACING_NETS) SPACING_REPORT=$(2) \
  $(PINNED) $(OPENROAD) -no_init -exit scripts/clock_spacing.tcl > $(basename $(2)).log 2>&1
endef
.PHONY: revision-b-clock-spacing revision-b-clock-spacing-fails
revision-b-clock-spacing: $(REVB_SPACING_DEF) $(REVB_SPACING_NETS) $(SLICE_LEF) scripts/clock_spacing.tcl
	@mkdir -p $(REVB_SPACING); rm -f $(REVB_SPACING)/clock_spacing.txt
	@$(call revb_clock_spacing,$(REVB_SPACING_DEF),$(REVB_SPACING)/clock_spacing.txt); code=$$?; \
	  if [ -s $(REVB_SPACING)/clock_spacing.txt ]; then cat $(REVB_SPACING)/clock_spacing.txt; \
	  else tail -5 $(REVB_SPACING)/clock_spacing.log; fi; \
	  [ $$code -eq 0 ] && tail -1 $(REVB_SPACING)/clock_spacing.txt | grep -q '^clock spacing: PASS'

# the bad input: a copy of the DEF with one changed net's M2 segment moved beside a clock wire that
# carries the rule, at the LEF's spacing; the check must fail and name that pair
revision-b-clock-spacing-fails: $(REVB_SPACING_DEF) $(REVB_SPACING_NETS) $(SLICE_LEF) scripts/clock_spacing.tcl \
  scripts/clock_spacing_bad_def.py
	rm -rf $(REVB_SPACING)/bad; mkdir -p $(REVB_SPACING)/bad
	$(PINNED) python3 scripts/clock_spacing_bad_def.py $(REVB_SPACING_DEF) $(REVB_SPACING_NETS) $(REVB_SPACING_BAD_OFFSET) \
	  $(REVB_SPACING)/bad/final.def > $(REVB_SPACING)/bad/moved.txt
	@cat $(REVB_SPACING)/bad/moved.txt
	if $(call revb_clock_spacing,$(REVB_SPACING)/bad/final.def,$(REVB_SPACING)/bad/clock_spacing.txt); then \
	  echo "FAIL: the clock spacing check passed a segment moved beside a clock wire"; exit 1; fi
	read net clock <<< "$$(sed -n 's/^moved net \(.*\) beside clock net \(.*\)$$/\1 \2/p' $(REVB_SPACING)/bad/moved.txt)"; \
	  test -n "$$clock" && grep -m1 "^TOO CLOSE: M2 $$net (.*) to clock net $$clock, rule .*: 0.0180 um" \
	  $(REVB_SPACING)/bad/clock_spacing.txt
	@echo "revision-b-clock-spacing-fails: the moved segment failed the check as it must"
