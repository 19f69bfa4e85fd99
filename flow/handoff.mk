# hand-off views of both routed levels: GDS, abstract LEF, Liberty per corner, netlist, SPEF, the
# constraints of each mode and the scan chains' order
# included by the top-level Makefile after the levels' stage rules; each timing view and each mode's
# constraints come from a session of their own

HANDOFF ?= build/handoff
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_CHAINS := build/gatesim_final

handoff_slice := $(HANDOFF)/mapping_slice
handoff_top := $(HANDOFF)/mapping_engine

.PHONY: handoff
handoff: \
  $(foreach file,mapping_slice.gds mapping_slice.lef mapping_slice.v mapping_slice.spef scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),mapping_slice_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),mapping_slice_$(mode).sdc),$(handoff_slice)/$(file)) \
  $(foreach file,mapping_engine.gds mapping_engine.lef mapping_engine.v mapping_engine.spef scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),mapping_engine_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),mapping_engine_$(mode).sdc),$(handoff_top)/$(file))
	@cd $(HANDOFF) && find mapping_slice mapping_engine -type f ! -path '*/logs/*' | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):"; cat $(HANDOFF)/SHA256SUMS

# the slice: its layout, and the abstract and timing views that the top was built with
$(handoff_slice)/mapping_slice.gds: $(SLICE_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice.lef: $(SLICE_BUILD)/mapping_slice.lef
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice_%.lib: $(SLICE_BUILD)/mapping_slice_%.lib
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice.v: $(SLICE_BUILD)/final.v
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice.spef: $(SLICE_BUILD)/final.spef
	@mkdir -p $(@D); cp $< $@
$(handoff_slice)/mapping_slice_%.sdc: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef $(SLICE_SDC) flow/common/handoff.tcl
	$(call layout,flow/common/handoff.tcl,$(handoff_slice)/logs/sdc_$*.log,\
	  $(slice_layout_env) FLOW_DB=$(SLICE_BUILD)/final.odb FLOW_SPEF=$(SLICE_BUILD)/final.spef \
	  FLOW_VIEW=sdc SIGNOFF_MODE=$* FLOW_VIEW_OUT=$@)

# the top: its layout with the slices' merged, and timing views written here
$(handoff_top)/mapping_engine.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(handoff_top)/mapping_engine.v: $(TOP_BUILD)/final.v
	@mkdir -p $(@D); cp $< $@
$(handoff_top)/mapping_engine.spef: $(TOP_BUILD)/final.spef
	@mkdir -p $(@D); cp $< $@
handoff_top_env = $(top_corners_env) FLOW_DB=$(TOP_BUILD)/final.odb FLOW_SPEF=$(TOP_BUILD)/final.spef
$(handoff_top)/mapping_engine.lef: $(handoff_top)/mapping_engine_slow.lib
$(handoff_top)/mapping_engine_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) flow/common/handoff.tcl
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/lib_$*.log,\
	  $(handoff_top_env) FLOW_CORNER=$* FLOW_VIEW=lib FLOW_VIEW_OUT=$@)
$(handoff_top)/mapping_engine_%.sdc: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) flow/common/handoff.tcl
	$(call layout,flow/common/handoff.tcl,$(handoff_top)/logs/sdc_$*.log,\
	  $(handoff_top_env) FLOW_VIEW=sdc SIGNOFF_MODE=$* FLOW_VIEW_OUT=$@)

# the chains' order as the shift simulation traced it on the final netlists: one line a chain with its
# length and inversion, then its registers and lockup latches from scan input to scan output
$(HANDOFF_CHAINS)/slice_chains.txt $(HANDOFF_CHAINS)/engine_chains.txt &: $(SLICE_BUILD)/final.odb $(TOP_BUILD)/final.odb \
  scripts/scan_chains.tcl
	$(MAKE) --no-print-directory GATESIM_BUILD=$(HANDOFF_CHAINS) GATESIM_SLICE_DB=$(SLICE_BUILD)/final.odb \
	  GATESIM_TOP_DB=$(TOP_BUILD)/final.odb $(HANDOFF_CHAINS)/slice_chains.table $(HANDOFF_CHAINS)/engine_chains.table
$(handoff_slice)/scan_chains.txt: $(HANDOFF_CHAINS)/slice_chains.txt
	@mkdir -p $(@D); cp $< $@
$(handoff_top)/scan_chains.txt: $(HANDOFF_CHAINS)/engine_chains.txt
	@mkdir -p $(@D); cp $< $@
