# hand-off views of both routed levels: GDS, abstract LEF, Liberty per corner, netlists with and
# without the physical-only cells, SPEF, the constraints of each mode, the scan chains' order and the
# spare cells,
# listed with their sizes and checksums in MANIFEST.txt, with the commit they were built from and
# every file in which the checkout differs from it; the GDS files are the levels' final.gds as
# streamed, without dates, copied as they are
# included by the top-level Makefile after the levels' stage rules and tools/checks.mk; each timing
# view and each mode's constraints come from a session of their own, and each session is redone when
# the content of its inputs changes
# The views are the product's (flow/product.mk): PRODUCT=w4 hands off the four-way derivative from
# its own folder, build/w4/handoff, with a manifest that names the product.

HANDOFF ?= $(PRODUCT_BUILD)/handoff
HANDOFF_RUN ?=
# the product that the manifest names; the six-way engine's manifest names none, as in its releases
handoff_product_w6 :=
handoff_product_w4 := mapping engine, four-way derivative W4
HANDOFF_PRODUCT ?= $(handoff_product_$(PRODUCT))
handoff_product_option = $(if $(HANDOFF_PRODUCT),--product '$(HANDOFF_PRODUCT)')
# the top's build folder (revision B's for its hand-off) and views that only such a hand-off has
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_EXTRA_VIEWS ?=
HANDOFF_CHAINS ?= $(HANDOFF)_chains
HANDOFF_MODES := func bist shift capture
HANDOFF_CORNERS := slow typical fast
HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

handoff_slice := $(HANDOFF)/mapping_slice
handoff_top := $(HANDOFF)/mapping_engine

# $(call handoff_files,LEVEL): the views of one level, relative to the hand-off folder
handoff_files = $(addprefix $(1)/$(1),.gds .lef .v _physical.v .spef _scan_chains.txt _spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_views := $(call handoff_files,mapping_slice) $(call handoff_files,mapping_engine) $(HANDOFF_EXTRA_VIEWS)

.PHONY: handoff handoff-fails
handoff: $(addprefix $(HANDOFF)/,$(handoff_views))
	$(PINNED) tclsh scripts/handoff_manifest.tcl write $(HANDOFF) $(handoff_product_option) '$(HANDOFF_RUN)' $(HANDOFF_RC_RULES) \
	  $(HANDOFF_CHAINS) mapping_slice=$(SLICE_BUILD)/final.odb mapping_engine=$(HANDOFF_TOP_BUILD)/final.odb -- $(handoff_views)
	$(PINNED) tclsh scripts/handoff_manifest.tcl check $(HANDOFF) $(handoff_product_option) $(handoff_views)

# the slice: its layout, parasitics, and the abstract and timing views that the top was built with
$(handoff_slice)/mapping_slice.gds: $(SLICE_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice.lef: $(SLICE_BUILD)/mapping_slice.lef
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice_%.lib: $(SLICE_BUILD)/mapping_slice_%.lib
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice.spef: $(SLICE_BUILD)/final.spef
	@mkdir -p $(@D); cp $< $@

# the slice's netlists and constraints, from its final database
$(handoff_slice)/logs/views.stamp: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef FORCE
	$(call content_stamp,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef $(SLICE_SDC) flow/common/setup.tcl \
	  flow/common/handoff.tcl,$(HANDOFF_MODES))

handoff_slice_env = $(slice_layout_env) FLOW_DB=$(SLICE_BUILD)/final.odb FLOW_SPEF=$(SLICE_BUILD)/final.spef

$(handoff_slice)/mapping_slice.v $(handoff_slice)/mapping_slice_physical.v &: $(handoff_slice)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_slice)/logs/netlist.log,\
	  $(handoff_slice_env) FLOW_VIEW=netlist FLOW_VIEW_OUT=$(handoff_slice)/mapping_slice.v \
	  FLOW_VIEW_CELLS=$(handoff_slice)/logs/physical_only.txt)

$(handoff_slice)/mapping_slice_spares.txt: $(handoff_slice)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_slice)/logs/spares.log,\
	  $(handoff_slice_env) FLOW_VIEW=spares FLOW_VIEW_OUT=$@)

$(handoff_slice)/mapping_slice_%.sdc: $(handoff_slice)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_slice)/logs/sdc_$*.log,\
	  $(handoff_slice_env) FLOW_VIEW=sdc SIGNOFF_MODE=$* FLOW_VIEW_OUT=$@)

# the top: its layout with the slices' merged, its parasitics, and its own views from its final
# database, read with the slice's timing view of the same corner
$(handoff_top)/mapping_engine.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(handoff_top)/mapping_engine.spef: $(HANDOFF_TOP_BUILD)/final.spef
	@mkdir -p $(@D); cp $< $@

$(handoff_top)/logs/views.stamp: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef $(SLICE_SLOW_LIB) $(SLICE_TYPICAL_LIB) \
  $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef $(SLICE_SLOW_LIB) $(SLICE_TYPICAL_LIB) \
	  $(SLICE_FAST_LIB) $(TOP_SDC) flow/common/setup.tcl flow/common/handoff.tcl,$(HANDOFF_CORNERS) $(HANDOFF_MODES))

handoff_top_env = $(top_corners_env) FLOW_DB=$(HANDOFF_TOP_BUILD)/final.odb FLOW_SPEF=$(HANDOFF_TOP_BUILD)/final.spef

$(handoff_top)/mapping_engine.v $(handoff_top)/mapping_engine_physical.v &: $(handoff_top)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/netlist.log,\
	  $(handoff_top_env) FLOW_VIEW=netlist FLOW_VIEW_OUT=$(handoff_top)/mapping_engine.v \
	  FLOW_VIEW_CELLS=$(handoff_top)/logs/physical_only.txt)

$(handoff_top)/mapping_engine_slow.lib $(handoff_top)/mapping_engine.lef &: $(handoff_top)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/lib_slow.log,\
	  $(handoff_top_env) FLOW_CORNER=slow FLOW_VIEW=lib FLOW_VIEW_OUT=$(handoff_top)/mapping_engine_slow.lib)

$(handoff_top)/mapping_engine_%.lib: $(handoff_top)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/lib_$*.log,\
	  $(handoff_top_env) FLOW_CORNER=$* FLOW_VIEW=lib FLOW_VIEW_OUT=$@)

$(handoff_top)/mapping_engine_spares.txt: $(handoff_top)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/spares.log,\
	  $(handoff_top_env) FLOW_VIEW=spares FLOW_VIEW_OUT=$@)

$(handoff_top)/mapping_engine_%.sdc: $(handoff_top)/logs/views.stamp
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/sdc_$*.log,\
	  $(handoff_top_env) FLOW_VIEW=sdc SIGNOFF_MODE=$* FLOW_VIEW_OUT=$@)

# scan chains
# The chains are traced on the hand-off's own netlists with physical-only cells, and the scan shift
# simulation then shifts every chain at its traced length and inversion. The simulation's rules are
# run alone, so that they take these netlists as plain files and do not walk the layout stages again.
$(HANDOFF_CHAINS)/handoff.stamp: $(handoff_slice)/mapping_slice_physical.v $(handoff_top)/mapping_engine_physical.v FORCE
	$(call content_stamp,$(handoff_slice)/mapping_slice_physical.v $(handoff_top)/mapping_engine_physical.v \
	  scripts/scan_chains.tcl tests/scan_shift_tb.sv tests/scan_protocol_monitor.sv tests/scan_harness_slice.sv \
	  tests/scan_harness_engine.sv \
	  tools/gatesim.mk flow/handoff.mk,$(GATESIM_SLICE_CHAINS) $(GATESIM_TOP_CHAINS))

$(HANDOFF_CHAINS)/scan_shift.pass: $(HANDOFF_CHAINS)/handoff.stamp
	rm -f $@ $(HANDOFF_CHAINS)/slice_chains.table $(HANDOFF_CHAINS)/engine_chains.table
	$(MAKE) --no-print-directory -f tools/tools.mk -f flow/product.mk -f tools/gatesim.mk GATESIM_BUILD=$(HANDOFF_CHAINS) \
	  GATESIM_SLICE_NETLIST=$(handoff_slice)/mapping_slice_physical.v \
	  GATESIM_TOP_NETLIST=$(handoff_top)/mapping_engine_physical.v scan-shift
	grep -h '^chain lengths\|^SCAN SHIFT PASS' $(HANDOFF_CHAINS)/scan_shift_slice.log | sed 's/^/mapping_slice: /' > $@.new
	grep -h '^chain lengths\|^SCAN SHIFT PASS' $(HANDOFF_CHAINS)/scan_shift_engine.log | sed 's/^/mapping_engine: /' >> $@.new
	test "$$(grep -c ': SCAN SHIFT PASS' $@.new)" = 2
	mv $@.new $@

$(handoff_slice)/mapping_slice_scan_chains.txt: $(HANDOFF_CHAINS)/scan_shift.pass scripts/chain_order.tcl
	$(PINNED) tclsh scripts/chain_order.tcl $(HANDOFF_CHAINS)/slice_chains.txt mapping_slice $(GATESIM_SLICE_CHAINS) $@

$(handoff_top)/mapping_engine_scan_chains.txt: $(HANDOFF_CHAINS)/scan_shift.pass scripts/chain_order.tcl
	$(PINNED) tclsh scripts/chain_order.tcl $(HANDOFF_CHAINS)/engine_chains.txt mapping_engine $(GATESIM_TOP_CHAINS) $@

# The check must fail on a bad copy of the hand-off, in which the slice's SPEF is missing, the top's
# typical Liberty is empty, the slice's func constraints are the committed ones (which source the
# sign-off helper and read the environment), the top's shift constraints read a file of the build
# folder and the slice's GDS carries a date in its library header. Its manifest is written from a
# clone of the commit in which the run record and one other file are modified: the run record is
# explained and passes, the other file fails. The slice's spare cell list is the top's. The good views
# are linked, not copied. A manifest
# written outside a git checkout must fail too, and so must the stream's check of a GDS without dates
# (scripts/gds_no_dates.py) on the dated slice GDS, given the top's as its reference.
handoff_bad := $(HANDOFF)_bad
handoff_bad_checkout := $(HANDOFF)_bad_checkout
handoff_write_bad = $(PINNED) tclsh $(abspath scripts/handoff_manifest.tcl) write $(abspath $(handoff_bad)) $(handoff_product_option) '$(HANDOFF_RUN)' \
  $(abspath $(HANDOFF_RC_RULES)) $(abspath $(HANDOFF_CHAINS)) mapping_slice=$(abspath $(SLICE_BUILD)/final.odb) \
  mapping_engine=$(abspath $(HANDOFF_TOP_BUILD)/final.odb) -- $(handoff_views)
# A product's manifest, which names it, must also fail the check that expects none, as the six-way
# engine's does (product.log).
handoff_other_product = if $(PINNED) tclsh scripts/handoff_manifest.tcl check $(HANDOFF) $(handoff_views) \
  > $(handoff_bad)/product.log 2>&1; then cat $(handoff_bad)/product.log; \
  echo "FAIL: the hand-off check passed the manifest of $(HANDOFF_PRODUCT) where it expected none"; exit 1; fi; \
  grep "^FAIL: the manifest names the product '$(HANDOFF_PRODUCT)', where none was expected$$" $(handoff_bad)/product.log
handoff-fails: handoff
	rm -rf $(handoff_bad) $(handoff_bad_checkout)
	mkdir -p $(handoff_bad)/mapping_slice $(handoff_bad)/mapping_engine $(handoff_bad)/outside_git
	for view in $(handoff_views); do ln -s $(abspath $(HANDOFF))/$$view $(handoff_bad)/$$view; done
	for level in mapping_slice mapping_engine; do ln -s $(abspath $(HANDOFF))/$$level/logs $(handoff_bad)/$$level/logs; done
	if cd $(handoff_bad)/outside_git && GIT_CEILING_DIRECTORIES=$(abspath $(handoff_bad)) $(handoff_write_bad) \
	  > $(abspath $(handoff_bad))/outside_git.log 2>&1; then echo "FAIL: a manifest was written outside a git checkout"; exit 1; fi
	grep -q '^handoff_manifest: .* is not a git checkout' $(handoff_bad)/outside_git.log
	git clone -q --shared . $(handoff_bad_checkout)
	echo 'mapping_slice,record_of_a_bad_copy,1' >> $(handoff_bad_checkout)/runs/signoff.csv
	echo '# a change that no commit holds' >> $(handoff_bad_checkout)/flow/handoff.mk
	cd $(handoff_bad_checkout) && $(handoff_write_bad)
	grep -q '^  modified .* runs/signoff.csv (explained: ' $(handoff_bad)/MANIFEST.txt
	grep -q '^  modified .* flow/handoff.mk (not explained)$$' $(handoff_bad)/MANIFEST.txt
	rm $(handoff_bad)/mapping_slice/mapping_slice.spef
	rm $(handoff_bad)/mapping_engine/mapping_engine_typical.lib
	touch $(handoff_bad)/mapping_engine/mapping_engine_typical.lib
	rm $(handoff_bad)/mapping_slice/mapping_slice_func.sdc
	cp $(SLICE_SDC) $(handoff_bad)/mapping_slice/mapping_slice_func.sdc
	rm $(handoff_bad)/mapping_engine/mapping_engine_shift.sdc
	{ cat $(handoff_top)/mapping_engine_shift.sdc; echo 'read_sdc build/mapping_engine/extra.sdc'; } \
	  > $(handoff_bad)/mapping_engine/mapping_engine_shift.sdc
	rm $(handoff_bad)/mapping_slice/mapping_slice.gds
	cp $(handoff_slice)/mapping_slice.gds $(handoff_bad)/mapping_slice/mapping_slice.gds
	printf '\007\352\000\014\000\031\000\014\000\000\000\000\007\352\000\014\000\031\000\014\000\000\000\000' \
	  | dd of=$(handoff_bad)/mapping_slice/mapping_slice.gds bs=1 seek=10 conv=notrunc status=none
	rm $(handoff_bad)/mapping_slice/mapping_slice_spares.txt
	cp $(handoff_top)/mapping_engine_spares.txt $(handoff_bad)/mapping_slice/mapping_slice_spares.txt
	if $(PINNED) tclsh scripts/handoff_manifest.tcl check $(handoff_bad) $(handoff_product_option) $(handoff_views) > $(handoff_bad)/check.log 2>&1; \
	  then cat $(handoff_bad)/check.log; echo "FAIL: the hand-off check passed a bad copy"; exit 1; fi
	grep -q '^FAIL: mapping_slice/mapping_slice.spef is missing$$' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_engine/mapping_engine_typical.lib is empty$$' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_slice/mapping_slice_func.sdc:[0-9]*: runs source, which takes a file' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_slice/mapping_slice_func.sdc:[0-9]*: takes a name from the environment' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_engine/mapping_engine_shift.sdc:[0-9]*: runs read_sdc, which takes a file' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_engine/mapping_engine_shift.sdc:[0-9]*: names a path outside the folder (build/)' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_slice/mapping_slice.gds carries the date 2026-12-25 12:00:00 in its library header$$' $(handoff_bad)/check.log
	grep -q '^FAIL: mapping_slice/mapping_slice_spares.txt does not open as the spare cell list of mapping_slice$$' $(handoff_bad)/check.log
	grep -q '^FAIL: the checkout differs from commit [0-9a-f]*: flow/handoff.mk (modified), which nothing explains$$' \
	  $(handoff_bad)/check.log
	if grep -q 'runs/signoff.csv' $(handoff_bad)/check.log; then echo "FAIL: the explained run record failed"; exit 1; fi
	if $(PINNED) $(KLAYOUT) -zz -rd reference=$(handoff_top)/mapping_engine.gds \
	  -rd check_gds=$(handoff_bad)/mapping_slice/mapping_slice.gds -r scripts/gds_no_dates.py > $(handoff_bad)/gds_check.log 2>&1; \
	  then cat $(handoff_bad)/gds_check.log; echo "FAIL: the stream's date check passed a bad file"; exit 1; fi
	grep -q '^gds_no_dates: FAIL: .*/mapping_slice.gds holds another layout than its reference$$' $(handoff_bad)/gds_check.log
	grep -q '^gds_no_dates: FAIL: .*/mapping_slice.gds: 1 of its [0-9]* library and structure headers carry a date$$' \
	  $(handoff_bad)/gds_check.log
	rm -rf $(handoff_bad_checkout)
	$(if $(HANDOFF_PRODUCT),$(handoff_other_product))
	@grep '^FAIL' $(handoff_bad)/check.log
	@grep '^handoff_manifest' $(handoff_bad)/outside_git.log
	@grep '^gds_no_dates' $(handoff_bad)/gds_check.log
