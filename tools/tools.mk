# synthesis and layout tools, the ASAP7 views they read, and the stage rules that run them
# included by the top-level Makefile; paths count from the repository's root

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
EQCHECK ?= eqcheck
POPPY ?= poppy

# threads and the cores they are pinned to
THREADS ?= 4
CORES ?= 0-3
PINNED = taskset -c $(CORES)

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := R L SL

# $(call kit_libs,SS|TT|FF): the standard cells of every allowed threshold flavour at one corner
kit_libs = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells that synthesis and repair may not use: the platform's weakest sizes, scan flops and clock
# gates (placed by the scan step and the RTL's wrappers), and every register without a scan twin
# (DFFHQx4 and DFFLQx4 have Q where SDFH and SDFL have QN; the asynchronous and latch cells have none).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

export PLATFORM_DIR THREADS
export KIT_SLOW_LIBS := $(SLOW_LIBS)
export KIT_TYPICAL_LIBS := $(TYPICAL_LIBS)
export KIT_FAST_LIBS := $(FAST_LIBS)
export KIT_SRAM_LIBS := $(SRAM_LIBS)
export KIT_TECH_LEF := $(TECH_LEF)
export KIT_CELL_LEFS := $(CELL_LEFS)
export KIT_SRAM_LEFS := $(SRAM_LEFS)
export KIT_RC_TCL := $(RC_TCL)
export KIT_DONT_USE := $(DONT_USE)

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) -version 2>&1 | tail -1)

# $(call content_stamp,FILES,SETTINGS)
# The stamp is rewritten only when the content of the files or the settings change, so a stage that
# depends on it is redone for a real change and not for a newer date.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))' '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# $(call synthesize,TOP,SOURCES,SDC,OUTDIR)
# One netlist of the block with its hierarchy kept, at the slow corner, from tools/synth.tcl.
define synthesize
	@mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_SOURCES='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
endef

# $(call layout,SCRIPT,LOG,VARIABLES)
# One layout stage: a Tcl script of the flow, run by the place-and-route tool with the variables given.
define layout
	@mkdir -p $(dir $(2))
	$(3) $(PINNED) $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call picture,SCRIPT,LOG,VARIABLES)
# The place-and-route tool draws no pictures, so OpenROAD draws them from the stage's DEF.
define picture
	@mkdir -p $(dir $(2))
	$(3) QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -exit -no_splash $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call stream,DEF,GDS,TOP,LOG)
# The routed DEF streamed by KLayout with the platform's layer map (pins on datatype 251), the kit's
# cells merged in as instances. The technology file names its LEFs from the DEF's folder, or the vias
# are lost. The SRAMs have no layout in the kit and stay empty cells (GDS_ALLOW_EMPTY).
# The platform's stream script writes the date into the library and structure headers, so its file
# (NAME.dated.gds) is written again without dates by scripts/gds_no_dates.py in the same KLayout,
# which also checks that the layout is the same and no header has a date, and only then writes GDS:
# a rebuild of the same DEF and cells gives the same bytes.
define stream
	@mkdir -p $(dir $(2))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYER_TECH) --output $(2).lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(dir $(1))
	rm -f $(2) $(basename $(2)).dated.gds
	GDS_ALLOW_EMPTY='fake.*' $(PINNED) $(KLAYOUT) -zz -rd design_name=$(3) -rd in_def=$(1) -rd in_files='$(CELL_GDS)' \
	  -rd seal_file= -rd out_file=$(basename $(2)).dated.gds -rd tech_file=$(2).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 || { tail -30 $(4); exit 1; }
	@if grep -q 'ERROR' $(4); then grep 'ERROR' $(4); exit 1; fi
	$(PINNED) $(KLAYOUT) -zz -rd in_gds=$(basename $(2)).dated.gds -rd out_gds=$(2) -r scripts/gds_no_dates.py \
	  >> $(4) 2>&1 || { tail -5 $(4); exit 1; }
	@tail -1 $(4); rm $(basename $(2)).dated.gds
endef

.PHONY: FORCE
FORCE:
