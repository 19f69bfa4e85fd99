# the project's own measurements of the targets that sign-off does not judge, on the final layouts of
# both levels: flat timing across the hierarchy, clock insertion delay and skew, clock-tree slew, SLVT
# share, outline and utilization, and the static drop budget of both levels
# included by the top-level Makefile after tools/tools.mk and flow/product.mk; paths count from the
# repository's root
# Each measurement writes a report ending in a verdict line under MEASURE_BUILD and fails on a miss;
# `measure` runs them all and goes on past a miss, then fails if any missed.
# The layouts, reports and drop runs are the product's (flow/product.mk: its build folder, its levels'
# folders and its sign-off configurations), so PRODUCT=w4 measures the four-way derivative in build/w4
# with the same rules and limits as the six-way engine in build.

MEASURE_BUILD ?= $(PRODUCT_BUILD)/measure
MEASURE_MODES := func bist shift
# flat timing also times the scan capture cycle (constraints, mode capture)
MEASURE_FLAT_MODES := $(MEASURE_MODES) capture
MEASURE_CORNERS := slow fast

MEASURE_TOP_NETLIST ?= $(TOP_BUILD)/final.v
MEASURE_TOP_SPEF ?= $(TOP_BUILD)/final.spef
MEASURE_TOP_DEF ?= $(TOP_BUILD)/final.def
MEASURE_TOP_DB ?= $(TOP_BUILD)/final.odb
MEASURE_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
MEASURE_SLICE_SPEF ?= $(SLICE_BUILD)/final.spef
MEASURE_SLICE_DEF ?= $(SLICE_BUILD)/final.def
MEASURE_SLICE_FLOORPLAN_DB ?= $(SLICE_BUILD)/floorplan.odb
# the placed slice, the outline check's bad input
MEASURE_SLICE_PLACE_DB ?= $(SLICE_BUILD)/place.odb
MEASURE_TOP_SDC ?= constraints/mapping_engine.sdc
MEASURE_SDCS ?= constraints/mapping_engine.sdc constraints/mapping_slice.sdc

# sign-off's reports of the drop runs of each level, the insert storm and scan shift (make ir-workloads),
# in the product's folder, each run named by its level's configuration (mapping_engine_storm, or
# mapping_engine_w4_storm for the derivative)
MEASURE_IR_RUNS ?= $(PRODUCT_BUILD)/signoff/ir
MEASURE_IR_LEVELS ?= $(basename $(notdir $(TOP_CONFIG) $(SLICE_CONFIG)))
measure_ir_reports = $(foreach level,$(MEASURE_IR_LEVELS),$(foreach run,storm shift,$(1)/$(level)_$(run)/report.json))

measure_flat_env = THREADS=$(THREADS) TOP_NETLIST=$(MEASURE_TOP_NETLIST) TOP_SPEF=$(MEASURE_TOP_SPEF) \
  SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) SLICE_SPEF=$(MEASURE_SLICE_SPEF) FLAT_SDC=$(MEASURE_TOP_SDC)

# $(call measure_run,REPORT,COMMAND)
# One measurement: the old report goes first, the command's output to REPORT.log, its run time and
# the report's verdict line to the terminal. A command that ends without its report has failed.
define measure_run
	mkdir -p $(dir $(1)); rm -f $(1); \
	  start=$$(date +%s); $(2) > $(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ ! -s $(1) ]; then echo "$(1): FAIL (no report, exit $$status, $$seconds s; see $(1).log)"; status=1; \
	  else echo "$(1): $$(tail -1 $(1)) ($$seconds s)"; fi; \
	  [ $$status -eq 0 ]
endef

# $(call measure_fails,REPORT,FAIL_LINE,COMMAND)
# A measurement on a bad input, which must exit non-zero with the line given in its report.
define measure_fails
	mkdir -p $(dir $(1)); rm -f $(1); \
	  if $(3) > $(1).log 2>&1; then echo "FAIL: $(1) passed a bad input"; exit 1; fi; \
	  grep -q '$(2)' $(1) || { echo "FAIL: $(1) failed without '$(2)'"; tail -5 $(1).log; exit 1; }; \
	  echo "failed as it must: $$(grep -m1 '$(2)' $(1))"
endef

.PHONY: measure measure-flat measure-clock measure-slew measure-slvt measure-outline measure-ir measure-fails

measure:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k measure-flat measure-clock measure-slew measure-slvt measure-outline measure-ir; \
	  code=$$?; \
	  tail -q -n 1 $(MEASURE_BUILD)/flat/*.txt $(MEASURE_BUILD)/clock/*.txt $(MEASURE_BUILD)/slew/*.txt \
	    $(MEASURE_BUILD)/slvt.txt $(MEASURE_BUILD)/outline_*.txt $(MEASURE_BUILD)/ir.txt 2>/dev/null > $(MEASURE_BUILD)/summary.txt; \
	  cat $(MEASURE_BUILD)/summary.txt; exit $$code

# flat timing, every mode and the scan capture cycle at both corners, one session each
measure-flat:
	@code=0; for mode in $(MEASURE_FLAT_MODES); do for corner in $(MEASURE_CORNERS); do \
	  $(call measure_run,$(MEASURE_BUILD)/flat/$${mode}_$${corner}.txt,\
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(measure_flat_env) FLAT_REPORT=$(MEASURE_BUILD)/flat/$${mode}_$${corner}.txt \
	    $(PINNED) $(LAYPNR) -exit scripts/flat_timing.tcl) || code=1; \
	  done; done; exit $$code

# core clock insertion delay and skew, in the functional mode at both corners
measure-clock:
	@code=0; for corner in $(MEASURE_CORNERS); do \
	  $(call measure_run,$(MEASURE_BUILD)/clock/func_$${corner}.txt,\
	    SIGNOFF_MODE=func FLAT_CORNER=$$corner $(measure_flat_env) CLOCK_REPORT=$(MEASURE_BUILD)/clock/func_$${corner}.txt \
	    $(PINNED) $(LAYPNR) -exit scripts/clock_tree.tcl) || code=1; \
	  done; exit $$code

# clock-tree slew against the constraints' clock-path limit, every mode at both corners
measure-slew:
	@code=0; for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  $(call measure_run,$(MEASURE_BUILD)/slew/$${mode}_$${corner}.txt,\
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(measure_flat_env) CLOCK_SLEW_SDCS='$(MEASURE_SDCS)' \
	    CLOCK_SLEW_REPORT=$(MEASURE_BUILD)/slew/$${mode}_$${corner}.txt $(PINNED) $(LAYPNR) -exit scripts/clock_slew.tcl) || code=1; \
	  done; done; exit $$code

measure-slvt:
	@$(call measure_run,$(MEASURE_BUILD)/slvt.txt,\
	  $(PINNED) tclsh scripts/slvt_share.tcl $(MEASURE_BUILD)/slvt.txt $(MEASURE_TOP_NETLIST) $(MEASURE_SLICE_NETLIST))

# the slice at its floorplan, the top as routed
measure-outline:
	@code=0; \
	  $(call measure_run,$(MEASURE_BUILD)/outline_slice.txt,\
	    OUTLINE_LEVEL=slice OUTLINE_DB=$(MEASURE_SLICE_FLOORPLAN_DB) OUTLINE_REPORT=$(MEASURE_BUILD)/outline_slice.txt \
	    $(PINNED) $(LAYPNR) -exit scripts/outline.tcl) || code=1; \
	  $(call measure_run,$(MEASURE_BUILD)/outline_top.txt,\
	    OUTLINE_LEVEL=top OUTLINE_DB=$(MEASURE_TOP_DB) OUTLINE_REPORT=$(MEASURE_BUILD)/outline_top.txt \
	    $(PINNED) $(LAYPNR) -exit scripts/outline.tcl) || code=1; \
	  exit $$code

# drop of both levels at the storm and at scan shift, from the sign-off runs of make ir-workloads
measure-ir:
	@$(call measure_run,$(MEASURE_BUILD)/ir.txt,\
	  tclsh scripts/ir_budget.tcl $(MEASURE_BUILD)/ir.txt $(MEASURE_TOP_DEF) $(MEASURE_SLICE_DEF) \
	    $(call measure_ir_reports,$(MEASURE_IR_RUNS)))

# bad inputs, each of which must fail its measurement: a slice with the parasitics of one net alone,
# a clock that arrives 200 ps late, one slice's clock 150 ps late, a clock-path slew limit of 20 ps,
# constraints with no clock-path slew limit, scan_en arriving 10 ps before the shift clock's edge,
# a scan_en exception that leaves out one of the two falling-edge scan registers, the capture cycle
# timed with the test port's 20 ns output budget on the 10 ns tester clock,
# a slice whose RVT cells are SLVT, the slice's placement judged as its floorplan, and no sign-off
# reports of the drop runs
MEASURE_BAD := $(MEASURE_BUILD)/bad

measure-fails:
	@mkdir -p $(MEASURE_BAD)
	@awk '{print} /^\*END/ {exit}' $(MEASURE_SLICE_SPEF) > $(MEASURE_BAD)/slice_one_net.spef
	@$(call measure_fails,$(MEASURE_BAD)/flat_timing.txt,^FAIL: .* drivers without parasitics,\
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(measure_flat_env) SLICE_SPEF=$(MEASURE_BAD)/slice_one_net.spef \
	  FLAT_REPORT=$(MEASURE_BAD)/flat_timing.txt $(PINNED) $(LAYPNR) -exit scripts/flat_timing.tcl)
	@{ cat $(MEASURE_TOP_SDC); echo 'set_clock_latency -source 200 [get_clocks clk]'; } > $(MEASURE_BAD)/clock_late.sdc
	@$(call measure_fails,$(MEASURE_BAD)/clock_tree.txt,^FAIL: rise insertion,\
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/clock_late.sdc \
	  CLOCK_REPORT=$(MEASURE_BAD)/clock_tree.txt $(PINNED) $(LAYPNR) -exit scripts/clock_tree.tcl)
	@{ cat $(MEASURE_TOP_SDC); echo 'set_assigned_delay -cell -from [get_pins clock_trunk_u_slice0/A] -to [get_pins clock_trunk_u_slice0/Y] 150'; } \
	  > $(MEASURE_BAD)/clock_skewed.sdc
	@$(call measure_fails,$(MEASURE_BAD)/clock_skew.txt,^FAIL: rise skew,\
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/clock_skewed.sdc \
	  CLOCK_REPORT=$(MEASURE_BAD)/clock_skew.txt $(PINNED) $(LAYPNR) -exit scripts/clock_tree.tcl)
	@{ cat $(MEASURE_TOP_SDC); echo 'set_max_transition 20 -clock_path [all_clocks]'; } > $(MEASURE_BAD)/clock_slew_limit.sdc
	@$(call measure_fails,$(MEASURE_BAD)/clock_slew.txt,^FAIL: worst slew,\
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/clock_slew_limit.sdc \
	  CLOCK_SLEW_SDCS=$(MEASURE_BAD)/clock_slew_limit.sdc CLOCK_SLEW_REPORT=$(MEASURE_BAD)/clock_slew.txt \
	  $(PINNED) $(LAYPNR) -exit scripts/clock_slew.tcl)
	@grep -v 'set_max_transition.*-clock_path' $(MEASURE_TOP_SDC) > $(MEASURE_BAD)/clock_slew_none.sdc
	@$(call measure_fails,$(MEASURE_BAD)/clock_slew_none.txt,FAIL (no limit set),\
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/clock_slew_none.sdc \
	  CLOCK_SLEW_SDCS=$(MEASURE_BAD)/clock_slew_none.sdc CLOCK_SLEW_REPORT=$(MEASURE_BAD)/clock_slew_none.txt \
	  $(PINNED) $(LAYPNR) -exit scripts/clock_slew.tcl)
	@{ cat $(MEASURE_TOP_SDC); echo 'set_input_delay -clock [get_clocks clk] -max 9990 [get_ports scan_en]'; } \
	  > $(MEASURE_BAD)/scan_en_late.sdc
	@$(call measure_fails,$(MEASURE_BAD)/scan_en.txt,^FAIL: scan_en rise setup,\
	  SIGNOFF_MODE=shift FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/scan_en_late.sdc \
	  FLAT_REPORT=$(MEASURE_BAD)/scan_en.txt $(PINNED) $(LAYPNR) -exit scripts/flat_timing.tcl)
	@$(call measure_fails,$(MEASURE_BAD)/scan_en_falling.txt,^FAIL: falling-edge scan registers,\
	  SIGNOFF_MODE=shift FLAT_CORNER=slow $(measure_flat_env) FLAT_FALLING_SE='u_tap/tdo$$_DFF_N_/SE' \
	  FLAT_REPORT=$(MEASURE_BAD)/scan_en_falling.txt $(PINNED) $(LAYPNR) -exit scripts/flat_timing.tcl)
	@grep -v "set_false_path -to \[get_ports {tdo tdo_en}\]" $(MEASURE_TOP_SDC) > $(MEASURE_BAD)/capture_tdo_budget.sdc
	@! cmp -s $(MEASURE_TOP_SDC) $(MEASURE_BAD)/capture_tdo_budget.sdc
	@$(call measure_fails,$(MEASURE_BAD)/capture_tdo_budget.txt,^FAIL: capture. tck pulsed alone. setup,\
	  SIGNOFF_MODE=capture FLAT_CORNER=slow $(measure_flat_env) FLAT_SDC=$(MEASURE_BAD)/capture_tdo_budget.sdc \
	  FLAT_REPORT=$(MEASURE_BAD)/capture_tdo_budget.txt $(PINNED) $(LAYPNR) -exit scripts/flat_timing.tcl)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(MEASURE_SLICE_NETLIST) > $(MEASURE_BAD)/slice_slvt.v
	@$(call measure_fails,$(MEASURE_BAD)/slvt.txt,^FAIL: SLVT,\
	  tclsh scripts/slvt_share.tcl $(MEASURE_BAD)/slvt.txt $(MEASURE_TOP_NETLIST) $(MEASURE_BAD)/slice_slvt.v)
	@$(call measure_fails,$(MEASURE_BAD)/outline_slice.txt,^FAIL: starting utilization,\
	  OUTLINE_LEVEL=slice OUTLINE_DB=$(MEASURE_SLICE_PLACE_DB) OUTLINE_REPORT=$(MEASURE_BAD)/outline_slice.txt \
	  $(PINNED) $(LAYPNR) -exit scripts/outline.tcl)
	@$(call measure_fails,$(MEASURE_BAD)/ir.txt,^FAIL: top storm: no sign-off report,\
	  tclsh scripts/ir_budget.tcl $(MEASURE_BAD)/ir.txt $(MEASURE_TOP_DEF) $(MEASURE_SLICE_DEF) \
	    $(call measure_ir_reports,$(MEASURE_BAD)/missing))

# timing of the changed paths before and after, every mode and the capture cycle at both corners, on
# the flat engine of the base and of revision B (scripts/changed_paths.tcl), one session each;
# REVB_BUILD and REVB_CHANGED_BITS come from flow/revision_b.mk, which the build no longer includes:
# revision B's stages run at commit 55da122, on a build of Release 1.1
.PHONY: revision-b-paths
revision-b-paths: $(REVB_BUILD)/final.odb
	@mkdir -p $(REVB_BUILD)/paths; rm -f $(REVB_BUILD)/changed_paths.txt
	@for design in base revision_b; do \
	  if [ $$design = base ]; then top=$(TOP_BUILD); else top=$(REVB_BUILD); fi; \
	  for mode in $(MEASURE_FLAT_MODES); do for corner in $(MEASURE_CORNERS); do \
	    report=$(REVB_BUILD)/paths/$${design}_$${mode}_$${corner}.txt; \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner THREADS=$(THREADS) TOP_NETLIST=$$top/final.v TOP_SPEF=$$top/final.spef \
	      SLICE_NETLIST=$(SLICE_BUILD)/final.v SLICE_SPEF=$(SLICE_BUILD)/final.spef FLAT_SDC=$(TOP_SDC) \
	      CHANGED_BITS='$(REVB_CHANGED_BITS)' CHANGED_REPORT=$$report \
	      $(PINNED) $(LAYPNR) -exit scripts/changed_paths.tcl > $$report.log 2>&1 && test -s $$report \
	      || { tail -5 $$report.log; echo "FAIL: $$report"; exit 1; }; \
	    sed "s/^/$$design /" $$report >> $(REVB_BUILD)/changed_paths.txt; \
	  done; done; done
	@cat $(REVB_BUILD)/changed_paths.txt
