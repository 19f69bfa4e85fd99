# settings of the top's layout, by stage

# floorplan
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set slice_pattern {u_slice*}
set slice_channel 8.64
set core_margin 6.48
set macro_halo 2.0
set reorder_buffer_pattern {u_reorder_buffer/*}
set reorder_buffer_gap 20.0
set reorder_buffer_east_gap 20.0
set log_queue_pattern {u_log_queue/*}
set log_queue_share 0.3
set log_queue_lift 2.16

# the register branch's pad buffers: the last of them drives the root net of the register tree,
# whose first split the builder may spread 110 um wide; a BUFx4f there gave that net 121.7 ps of
# clock slew at the slow corner (against the limit of 100) once the spare registers came in
set register_pad_cell BUFx12f_ASAP7_75t_SL

# spare groups: the slice's reach, from the same wire and cell
set spare_reach 20.0
set test_port_pins {tck tms tdi tdo tdo_en}

# routing
# Clock nets that reach no register, the clock trunk and the upper levels of the trees, run on M6 and
# M7, the layers of least resistance below the supply mesh, M6 east and west and M7 north and south.
set signal_layers M2-M7
set clock_layers M6-M7

# scan
set lockup_cell DLLx1_ASAP7_75t_R

# placement
set place_density 0.6

# clock gates whose output reaches a load further than this (um) become ICGx2 after the gated trees
# are built (flow/common/clock.tcl), in the top of both products
if {![info exists ::env(FLOW_PRODUCT)]} {
  error "FLOW_PRODUCT is not set: the product (w6 or w4) chooses some settings of the layout"
}
set clock_gate_reach 10.0
set clock_gate_far_cell ICGx2_ASAP7_75t_R
