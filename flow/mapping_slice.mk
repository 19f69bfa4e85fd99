# stages of the slice: synthesis, floorplan, placement, clock tree, routing, finish, GDS, abstract
# views and pictures
# included by the top-level Makefile after tools/tools.mk; every stage is redone when the content of
# its inputs or its settings change, never for a date alone

SLICE_BUILD ?= build/mapping_slice
SLICE_RTL ?= $(SIZING_SV) rtl/mapping_pkg.sv rtl/clock_gate.sv rtl/ram_256x64.sv rtl/march_bist.sv \
  $(sort $(wildcard rtl/slice_*.sv)) rtl/mapping_slice.sv
SLICE_SDC := constraints/mapping_slice.sdc
SLICE_COMMON := flow/common/setup.tcl flow/common/floorplan.tcl flow/common/macros.tcl \
  flow/common/pins.tcl flow/common/power.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/reports.tcl \
  flow/mapping_slice/config.tcl
SLICE_CORNERS := slow typical fast
SLICE_TIMING := flow/common/corners.tcl flow/common/reports.tcl flow/common/timing.tcl \
  flow/mapping_slice/config.tcl

slice_layout_env = FLOW_DESIGN=mapping_slice FLOW_SDC=$(SLICE_SDC) FLOW_OUT=$(SLICE_BUILD)
slice_corners_env = $(slice_layout_env) FLOW_CORNERS='$(SLICE_CORNERS)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-gds slice-views \
  slice-picture slice
slice: slice-gds slice-views slice-picture
slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-finish: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/mapping_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/mapping_slice_$(corner).lib)
slice-picture: $(SLICE_BUILD)/place.png $(SLICE_BUILD)/final.png

# synthesis
$(SLICE_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_RTL) $(DONT_USE) $(VT_TAGS))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	$(call synthesize,mapping_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BUILD))

# floorplan: outline, SRAMs, taps, grid, ports, hit stage region and scan registers
$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth.v FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_COMMON) flow/mapping_slice/floorplan.tcl,)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call layout,flow/mapping_slice/floorplan.tcl,$(SLICE_BUILD)/floorplan.log,\
	  $(slice_layout_env) FLOW_NETLIST=$(SLICE_BUILD)/synth.v)

# placement: chains stitched by place, timing repair at the slow corner
$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_COMMON) flow/mapping_slice/place.tcl,)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.stamp
	$(call layout,flow/mapping_slice/place.tcl,$(SLICE_BUILD)/place.log,\
	  $(slice_layout_env) FLOW_DB=$(SLICE_BUILD)/floorplan.odb)

# clock tree with the macros on the register tree, and repair at all corners against the port
# budgets that follow it
$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_TIMING) flow/common/clock.tcl flow/common/scan.tcl \
	  flow/common/spares.tcl flow/mapping_slice/cts.tcl,$(SLICE_CORNERS))

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call layout,flow/mapping_slice/cts.tcl,$(SLICE_BUILD)/cts.log,\
	  $(slice_corners_env) FLOW_DB=$(SLICE_BUILD)/place.odb)

# global routing, repair on its parasitics, detailed routing
$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/cts.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_TIMING) flow/mapping_slice/route.tcl,$(SLICE_CORNERS))

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.stamp
	$(call layout,flow/mapping_slice/route.tcl,$(SLICE_BUILD)/route.log,\
	  $(slice_corners_env) FLOW_DB=$(SLICE_BUILD)/cts.odb)

# fill, the final database, DEF and netlist, extraction and the final timing
$(SLICE_BUILD)/finish.stamp: $(SLICE_BUILD)/route.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_TIMING) flow/mapping_slice/finish.tcl,$(SLICE_CORNERS))

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef &: $(SLICE_BUILD)/finish.stamp
	$(call layout,flow/mapping_slice/finish.tcl,$(SLICE_BUILD)/finish.log,\
	  $(slice_corners_env) FLOW_DB=$(SLICE_BUILD)/route.odb)

# GDS of the routed slice
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def
	$(call stream,$<,$@,mapping_slice,$(SLICE_BUILD)/stream.log)

# abstract and timing views of the routed slice for the top, one corner a session
$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/final.odb FORCE
	$(call content_stamp,$< $(SLICE_BUILD)/final.spef $(SLICE_SDC) flow/common/setup.tcl flow/mapping_slice/views.tcl,)

slice_views_env = $(slice_layout_env) FLOW_DB=$(SLICE_BUILD)/final.odb FLOW_SPEF=$(SLICE_BUILD)/final.spef

$(SLICE_BUILD)/mapping_slice.lef $(SLICE_BUILD)/mapping_slice_slow.lib &: $(SLICE_BUILD)/views.stamp
	$(call layout,flow/mapping_slice/views.tcl,$(SLICE_BUILD)/views_slow.log,\
	  $(slice_views_env) FLOW_CORNER=slow)

$(SLICE_BUILD)/mapping_slice_typical.lib: $(SLICE_BUILD)/views.stamp
	$(call layout,flow/mapping_slice/views.tcl,$(SLICE_BUILD)/views_typical.log,\
	  $(slice_views_env) FLOW_CORNER=typical)

$(SLICE_BUILD)/mapping_slice_fast.lib: $(SLICE_BUILD)/views.stamp
	$(call layout,flow/mapping_slice/views.tcl,$(SLICE_BUILD)/views_fast.log,\
	  $(slice_views_env) FLOW_CORNER=fast)

# pictures of the placed and the routed slice
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb flow/common/picture.tcl
	$(call picture,flow/common/picture.tcl,$(SLICE_BUILD)/picture.log,\
	  FLOW_DEF=$(SLICE_BUILD)/place.def FLOW_IMAGE=$@)

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.def flow/common/picture.tcl
	$(call picture,flow/common/picture.tcl,$(SLICE_BUILD)/final_picture.log,\
	  FLOW_DEF=$(SLICE_BUILD)/final.def FLOW_IMAGE=$@ FLOW_SHOW_WIRES=1 FLOW_RESOLUTION=0.25)

# the floorplan and scan targets, on the floorplan and on the placement
.PHONY: slice-check slice-check-fails
slice-check: $(SLICE_BUILD)/place.odb
	CHECK_DEF=$(SLICE_BUILD)/floorplan.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_floorplan.txt 2>&1 \
	  || { grep -E 'FAIL|rror' $(SLICE_BUILD)/check_floorplan.txt; exit 1; }
	CHECK_DEF=$(SLICE_BUILD)/place.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_place.txt 2>&1 \
	  || { grep -E 'FAIL|rror' $(SLICE_BUILD)/check_place.txt; exit 1; }
	@tail -1 $(SLICE_BUILD)/check_floorplan.txt
	@tail -1 $(SLICE_BUILD)/check_place.txt

# the check must fail on a placement whose last reverse way is turned so that its pins face the east edge,
# on one whose first spare cell is placed but not locked, on one whose first spare register is swapped
# for its scan twin (the count of spare registers in the failing line is the placement's, one a group),
# and on one whose first spare register has lost its clock
slice-check-fails: $(SLICE_BUILD)/place.odb
	awk '/^ *- u_reverse_table.* fakeram_256x64 .* N ;$$/ {last = NR} {lines[NR] = $$0} \
	  END {for (i = 1; i <= NR; i++) {if (i == last) sub(/ N ;$$/, " FN ;", lines[i]); print lines[i]}}' \
	  $(SLICE_BUILD)/place.def > $(SLICE_BUILD)/check_bad.def
	if CHECK_DEF=$(SLICE_BUILD)/check_bad.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_bad.txt 2>&1; \
	  then echo "check passed a mirrored way"; exit 1; fi
	grep -q '^FAIL: reverse .* MY at the east edge' $(SLICE_BUILD)/check_bad.txt
	@grep '^FAIL' $(SLICE_BUILD)/check_bad.txt
	awk '!done && /^ *- spare_.* \+ FIXED / {sub(/\+ FIXED/, "+ PLACED"); done = 1} {print} END {exit !done}' \
	  $(SLICE_BUILD)/place.def > $(SLICE_BUILD)/check_bad_spare.def
	if CHECK_DEF=$(SLICE_BUILD)/check_bad_spare.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_bad_spare.txt 2>&1; \
	  then echo "check passed an unlocked spare cell"; exit 1; fi
	grep -q '^FAIL: spare cells: 1 not locked' $(SLICE_BUILD)/check_bad_spare.txt
	@grep '^FAIL' $(SLICE_BUILD)/check_bad_spare.txt
	sed '/^ *- spare_g00_flop /s/ DFFHQNx1_ASAP7_75t_R / SDFHx1_ASAP7_75t_R /' $(SLICE_BUILD)/place.def \
	  > $(SLICE_BUILD)/check_bad_spare_scan.def
	grep -q '^ *- spare_g00_flop SDFHx1_ASAP7_75t_R ' $(SLICE_BUILD)/check_bad_spare_scan.def
	if CHECK_DEF=$(SLICE_BUILD)/check_bad_spare_scan.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_bad_spare_scan.txt 2>&1; \
	  then echo "check passed a spare register swapped for its scan twin"; exit 1; fi
	groups=$$(grep -c '^ *- spare_g[0-9]*_flop ' $(SLICE_BUILD)/place.def); test "$$groups" -gt 0 && \
	  grep -q "^FAIL: $$groups spare registers, one a group, plain and on no chain" $(SLICE_BUILD)/check_bad_spare_scan.txt
	@grep '^FAIL' $(SLICE_BUILD)/check_bad_spare_scan.txt
	sed 's/ ( spare_g00_flop CLK )//' $(SLICE_BUILD)/place.def > $(SLICE_BUILD)/check_bad_spare_clock.def
	! grep -q 'spare_g00_flop CLK' $(SLICE_BUILD)/check_bad_spare_clock.def
	if CHECK_DEF=$(SLICE_BUILD)/check_bad_spare_clock.def $(PINNED) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(SLICE_BUILD)/check_bad_spare_clock.txt 2>&1; \
	  then echo "check passed a spare register without a clock"; exit 1; fi
	grep -q '^FAIL: spare cells: .* 1 registers without a clock net' $(SLICE_BUILD)/check_bad_spare_clock.txt
	@grep '^FAIL' $(SLICE_BUILD)/check_bad_spare_clock.txt
