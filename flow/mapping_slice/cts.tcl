# clock tree of the slice, macros hung on the register tree, then timing repair at all corners against
# the port budgets that follow the tree, and legalisation
# variables: those of flow/common/corners.tcl (FLOW_DB is the placement) and FLOW_OUT

source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/timing.tcl
source flow/mapping_slice/config.tcl
set out $::env(FLOW_OUT)

# clock wires are estimated on M5, where the tree's upper levels run, and not at the platform's
# value for all clock wires, which is over twice M5's resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree on the registers alone; skew is bounded at the slice's share of the hierarchy's, less a
# reserve for routing, so that the builder does not spend it on data paths, and the slew aim leaves
# the typical corner under sign-off's limit of 60 ps; super-low threshold buffers keep the insertion
# delay near the plan's; spare registers near a register are no sinks of the builder and join the
# nearest leaf net once the tree stands, the others stay sinks (flow/common/spares.tcl)
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL}
set macro_clocks [detach_macro_clocks clk]
release_spare_clocks
set spare_clocks [detach_spare_clocks $spare_clock_limit]
clock_tree_synthesis -max_skew 40 -max_slew 60 -buf_list $clock_buffers
if {[info exists clock_gate_reach]} {
  size_far_clock_gates $clock_gate_reach $clock_gate_far_cell
}
hang_spare_clocks $spare_clocks
protect_spares

# macros on the register tree, three to a buffer at their centre, each buffer under an M5 strap;
# the forward tables along the north edge stand 110 to 160 um from the tree's upper nets
hang_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_SL 3 M5 90

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_clock_reports $out cts_tree $corners
write_corner_timing $out cts_tree $corners

# repair: setup, then hold with a margin for routing and for flat timing at the top
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

write_db $out/cts.odb
write_def $out/cts.def

estimate_parasitics -placement
write_stage_reports $out cts
write_corner_timing $out cts $corners
write_clock_reports $out cts $corners
write_port_register_report $out cts $corners 30
