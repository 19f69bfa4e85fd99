# The top's ECO stage (flow/mapping_engine/eco.tcl) and its bad input, outside the build: no Makefile
# includes this file. The stage cut back the supply strap ends that stopped 0.050 um short of a
# slice's abstract in the four-way derivative's routed top of run R50 (31 of them, with their via
# arrays), and the router then checked the whole top again. On the layout of the recent store at the
# slice's input the routed derivative top has no such strap end and the router leaves no marker, so
# the top's finish reads the routed database straight. Both targets run at commit 7fc1c3e, on a build
# of that commit's derivative (make PRODUCT=w4 -f Makefile -f tools/top_eco.mk top-eco top-eco-fails):
# top-eco writes 5_eco.odb, from which that commit's finish starts, and top-eco-fails runs the
# router's check with no wire cut, which must leave markers and stop the stage.
.PHONY: top-eco top-eco-fails
top-eco: $(TOP_BUILD)/5_eco.odb
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/5_route.def $(TOP_CORNERS_SETUP) $(TOP_FLOW)/eco.tcl,$(TOP_REPAIR_CORNERS))
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/5_eco.log,\
	  $(top_corners_env) FLOW_CORNERS='$(TOP_REPAIR_CORNERS)' FLOW_DB=$(TOP_BUILD)/5_route.odb)

top-eco-fails: $(TOP_BUILD)/5_route.odb
	@mkdir -p $(TOP_BUILD)/eco_fails/reports
	if ECO_CHECK_ONLY=1 $(top_corners_env) FLOW_CORNERS='$(TOP_REPAIR_CORNERS)' FLOW_DB=$(TOP_BUILD)/5_route.odb \
	  RESULTS_DIR=$(TOP_BUILD)/eco_fails REPORTS_DIR=$(TOP_BUILD)/eco_fails/reports \
	  $(PINNED) $(LAYPNR) -exit $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco_fails/eco.log 2>&1; \
	  then echo "FAIL: the ECO stage passed a routed top with its markers left"; exit 1; fi
	grep -o 'eco: [0-9]* markers are left after the ECO' $(TOP_BUILD)/eco_fails/eco.log
