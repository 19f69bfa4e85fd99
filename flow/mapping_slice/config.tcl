# settings of the slice's layout, by stage; scripts/check_floorplan.tcl holds them to the plan's targets

# floorplan
set core_utilization 0.53
set core_aspect 1.4
set core_space 1.08
set macro_halo 2.0
set way_channel 14.0
# the M3 and M5 tracks of 8 um let the 282 signal pins of a facing pair escape
set least_way_channel 8.0
set forward_ways {u_forward_table/*}
set reverse_ways {u_reverse_table/*}
set hit_stage_cells {u_hit/*}
set hit_stage_density 0.5

# spare groups: every row point within this Manhattan distance (um) of a group's centre, so that
# an x1 spare wired into a path at 850 MHz needs no buffer: with the kit's mean M2 to M4 wire
# (34 ohm and 0.176 fF a micron) at the slow corner, a NAND2x1 whose input and output wires run
# 20 um each puts out a 68 ps slew and adds about 66 ps to the path it joins
set spare_reach 20.0
# a spare register within this distance (um) of a pin of the clock tree's leaf nets joins the
# nearest leaf net; the others get a branch of their own (flow/common/spares.tcl): a 44 um branch on
# a leaf net gave the slice's worst routed clock slew, 74.8 ps at the slow corner, against the
# limit of 100
set spare_clock_limit 40.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set pin_layer M5

# pins on the south edge by interface, west and east of the clock, each group taking a stretch in
# proportion to its ports
set west_pins {{cfg_*} {req_* rst_n}}
set east_pins {{rsp_*} {log_*} {status_* bist_* scan_en}}
set clock_pin clk

# scan
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
set tree_buffer BUFx4_ASAP7_75t_R
set tree_fanout 24

# placement
set place_density 0.62

# the derivative (FLOW_PRODUCT other than w6): clock gates whose output reaches a load further than
# this (um) become ICGx2 after the gated trees are built (flow/common/clock.tcl). The six-way slice
# is laid out without the rule (run R49: worst clock-path slew 52.5 ps at the slow corner).
if {![info exists ::env(FLOW_PRODUCT)]} {
  error "FLOW_PRODUCT is not set: the product (w6 or w4) chooses some settings of the layout"
}
if {$::env(FLOW_PRODUCT) ne "w6"} {
  set clock_gate_reach 10.0
  set clock_gate_far_cell ICGx2_ASAP7_75t_R
}
