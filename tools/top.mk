# rules of the top's flow that name the synthesis tool; included by flow/mapping_engine.mk after
# tools/tools.mk

# $(call synthesize_top,SOURCES,SDC,OUTDIR,BLOCK_LEFS,BLOCK_LIBS)
# The netlist of mapping_engine from tools/synth.tcl, with the slices as hardened blocks: their RTL is
# left out of the sources, and their abstract and timing view join the macros' views.
define synthesize_top
	@mkdir -p $(3)
	SYNTH_TOP=mapping_engine SYNTH_SOURCES='$(1)' SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
	  KIT_SRAM_LEFS='$(SRAM_LEFS) $(4)' KIT_SRAM_LIBS='$(SRAM_LIBS) $(5)' \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
endef

# synthesis refuses sources with two sizing files (both products' at once) and names them; it must
# fail before it reads the RTL
.PHONY: synth-sizing-fails
synth-sizing-fails:
	@mkdir -p $(PRODUCT_BUILD)/sizing_fails
	if SYNTH_TOP=mapping_slice SYNTH_SOURCES='rtl/sizing/mapping_sizing_w6.sv $(SLICE_RTL)' SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_OUT=$(PRODUCT_BUILD)/sizing_fails $(PINNED) $(GATESYN) tools/synth.tcl \
	  > $(PRODUCT_BUILD)/sizing_fails/synth.log 2>&1; then echo "FAIL: synthesis took two sizing files"; exit 1; fi
	grep 'expected one sizing file among the sources, found 2' $(PRODUCT_BUILD)/sizing_fails/synth.log

