# layout of the top, mapping_engine: synthesis with the slices as hardened blocks, floorplan, power
# grid, bump list, drop analysis on the floorplan, placement, clock tree, routing, the final views,
# the GDS and pictures.
# Each stage is redone when the content of its inputs changes (content_stamp of tools/tools.mk).
include tools/top.mk

TOP_BUILD ?= build/mapping_engine
TOP_FLOW := flow/mapping_engine
TOP_SDC := constraints/mapping_engine.sdc
TOP_RTL := $(SIZING_SV) rtl/mapping_pkg.sv \
  $(filter-out rtl/mapping_pkg.sv rtl/mapping_slice.sv rtl/slice_%.sv rtl/ram_256x64.sv,$(wildcard rtl/*.sv))

# the slice's abstract and slow timing view, from the slice's flow
SLICE_BUILD ?= build/mapping_slice
SLICE_LEF ?= $(SLICE_BUILD)/mapping_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_BUILD)/mapping_slice_slow.lib

# the bump list that the sign-off configuration includes for its power sources
TOP_BUMPS ?= signoff/mapping_engine.bumps.toml

# typical supply, the corner of the sign-off drop analysis
TOP_SUPPLY_VOLTS := 0.70

TOP_NETLIST ?= $(TOP_BUILD)/synth.v
# The slices' views join the macros' views of tools/tools.mk, so that the common setup reads them.
TOP_VARIABLES = FLOW_DIR=flow FLOW_DESIGN=mapping_engine FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
  KIT_SRAM_LEFS='$(SRAM_LEFS) $(SLICE_LEF)' KIT_SRAM_LIBS='$(SRAM_LIBS) $(SLICE_SLOW_LIB)' SLICE_LEF=$(SLICE_LEF) \
  RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  SUPPLY_VOLTS=$(TOP_SUPPLY_VOLTS) BUMPS_TOML=$(TOP_BUMPS)
TOP_SETUP := flow/common/setup.tcl $(TOP_FLOW)/config.tcl $(SLICE_LEF) $(SLICE_SLOW_LIB)

.PHONY: top-synth top-floorplan top-ir top-place top-picture
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_pdn.odb $(TOP_BUMPS)
top-ir: $(TOP_BUILD)/reports/ir_floorplan.txt
top-place: $(TOP_BUILD)/3_place.odb
top-picture: $(TOP_BUILD)/mapping_engine_placed.png

# synthesis
$(TOP_BUILD)/synth.stamp: $(SLICE_LEF) $(SLICE_SLOW_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/top.mk $(SLICE_LEF) $(SLICE_SLOW_LIB),$(TOP_RTL))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call synthesize_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD),$(SLICE_LEF),$(SLICE_SLOW_LIB))

# floorplan: outline, slices, register files, rows, taps and pins
$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl flow/common/floorplan.tcl flow/common/macros.tcl flow/common/scan.tcl flow/common/spares.tcl,)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_BUILD)/reports
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log,$(TOP_VARIABLES))

# power grid
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/1_floorplan.def $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bump_array.tcl,)
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/logs/2_pdn.log,$(TOP_VARIABLES) FLOW_DB=$(TOP_BUILD)/1_floorplan.odb)

# bump feed points, for sign-off and for the drop analysis
$(TOP_BUILD)/bumps.stamp: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/2_pdn.def $(TOP_SETUP) $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/bump_array.tcl,$(TOP_SUPPLY_VOLTS))
$(TOP_BUMPS) $(TOP_BUILD)/bumps_VDD.vsrc $(TOP_BUILD)/bumps_VSS.vsrc &: $(TOP_BUILD)/bumps.stamp
	$(call layout,$(TOP_FLOW)/bumps.tcl,$(TOP_BUILD)/logs/bumps.log,$(TOP_VARIABLES) FLOW_DB=$(TOP_BUILD)/2_pdn.odb)

# static drop on the floorplan, at estimated power
$(TOP_BUILD)/ir.stamp: $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/bumps_VDD.vsrc $(TOP_BUILD)/bumps_VSS.vsrc FORCE
	$(call content_stamp,$(TOP_BUILD)/2_pdn.def $(TOP_BUILD)/bumps_VDD.vsrc $(TOP_BUILD)/bumps_VSS.vsrc $(TOP_SETUP) $(TOP_FLOW)/ir_floorplan.tcl,$(TOP_SUPPLY_VOLTS))
$(TOP_BUILD)/reports/ir_floorplan.txt: $(TOP_BUILD)/ir.stamp
	$(call layout,$(TOP_FLOW)/ir_floorplan.tcl,$(TOP_BUILD)/logs/ir_floorplan.log,$(TOP_VARIABLES) FLOW_DB=$(TOP_BUILD)/2_pdn.odb)

# placement with timing repair at the slow corner
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/2_pdn.def $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/reports.tcl,)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/3_place.log,$(TOP_VARIABLES) FLOW_DB=$(TOP_BUILD)/2_pdn.odb)

$(TOP_BUILD)/mapping_engine_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(call picture,$(TOP_FLOW)/picture.tcl,$(TOP_BUILD)/logs/picture.log,$(TOP_VARIABLES) PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_FILE=$@)

# clock tree, routing and GDS of the top
# The stages from the clock tree on load the slow and the fast corner together, each with the
# slice's view of that corner, so that setup is repaired at the one and hold at the other; the
# final reports add the typical corner, at which clock pin slew is judged. The slice's typical and
# fast views are prerequisites of these stages, so that a stage never reads a stale view.
SLICE_TYPICAL_LIB ?= $(SLICE_BUILD)/mapping_slice_typical.lib
SLICE_FAST_LIB ?= $(SLICE_BUILD)/mapping_slice_fast.lib
SLICE_GDS ?= $(wildcard $(SLICE_BUILD)/final.gds)
TOP_REPAIR_CORNERS := slow fast
TOP_FINAL_CORNERS := slow typical fast
top_corners_env = $(TOP_VARIABLES) KIT_SRAM_LIBS='$(SRAM_LIBS)' \
  KIT_SLOW_LIBS='$(SLOW_LIBS) $(SLICE_SLOW_LIB)' KIT_TYPICAL_LIBS='$(TYPICAL_LIBS) $(SLICE_TYPICAL_LIB)' \
  KIT_FAST_LIBS='$(FAST_LIBS) $(SLICE_FAST_LIB)' \
  SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)
TOP_CORNERS_SETUP := flow/common/corners.tcl flow/common/reports.tcl flow/common/timing.tcl flow/common/spares.tcl \
  $(TOP_FLOW)/config.tcl $(TOP_FLOW)/clock.tcl $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB)

.PHONY: top-cts top-route top-final top-gds top-routed-picture
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
# the bump map that sign-off reads is written from the top's grid, so it follows every new outline
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUMPS)
top-gds: $(TOP_BUILD)/final.gds $(TOP_BUMPS)
top-routed-picture: $(TOP_BUILD)/mapping_engine_routed.png

# clock trunk and trees, repair at both corners
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(TOP_BUILD)/3_place.def $(TOP_SDC) $(TOP_CORNERS_SETUP) $(TOP_FLOW)/cts.tcl \
	  flow/common/clock.tcl flow/common/floorplan.tcl flow/common/macros.tcl,$(TOP_REPAIR_CORNERS))
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/logs/4_cts.log,\
	  $(top_corners_env) FLOW_CORNERS='$(TOP_REPAIR_CORNERS)' FLOW_DB=$(TOP_BUILD)/3_place.odb)

# global route, repair on its wires, fillers and detailed route
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(TOP_BUILD)/4_cts.def $(TOP_SDC) $(TOP_CORNERS_SETUP) $(TOP_FLOW)/route.tcl,$(TOP_REPAIR_CORNERS))
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/5_route.log,\
	  $(top_corners_env) FLOW_CORNERS='$(TOP_REPAIR_CORNERS)' FLOW_DB=$(TOP_BUILD)/4_cts.odb)

# the routed top goes straight to the finish; the ECO stage that the derivative's earlier layout
# needed stands outside the build (flow/top_eco.mk)
TOP_ROUTED := 5_route

# final database, DEF, netlist and parasitics, and the final reports
$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/$(TOP_ROUTED).odb $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$(TOP_BUILD)/$(TOP_ROUTED).def $(TOP_SDC) $(TOP_CORNERS_SETUP) $(TOP_FLOW)/finish.tcl,$(TOP_FINAL_CORNERS))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/finish.stamp
	$(call layout,$(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/logs/6_finish.log,\
	  $(top_corners_env) FLOW_CORNERS='$(TOP_FINAL_CORNERS)' FLOW_DB=$(TOP_BUILD)/$(TOP_ROUTED).odb)

# GDS with the slices' layout, once the routed slice has one, and the kit's cells
$(TOP_BUILD)/final.gds: SRAM_LEFS += $(SLICE_LEF)
$(TOP_BUILD)/final.gds: private CELL_GDS += $(SLICE_GDS)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(SLICE_GDS)
	$(call stream,$<,$@,mapping_engine,$(TOP_BUILD)/logs/stream.log)

$(TOP_BUILD)/mapping_engine_routed.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	$(call picture,$(TOP_FLOW)/picture.tcl,$(TOP_BUILD)/logs/routed_picture.log,\
	  $(TOP_VARIABLES) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5)
