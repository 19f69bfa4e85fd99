# global routing with timing repair on its wires, fillers, detailed routing and the supply pins of
# the new cells
# variables: those of flow/common/corners.tcl (FLOW_DB is the clock tree stage), RESULTS_DIR and
# REPORTS_DIR

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/mapping_engine/config.tcl
source $::env(FLOW_DIR)/mapping_engine/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
tighten_output_hold 50

# register file pins
# The register files' pins are squares of one track at their west edge, between their M4 supply
# straps. A via dropped from M5 onto such a pin has M4 around it that reaches the straps, so M5 is
# kept off the first 0.1 um of each macro and the pins are entered along M4 from the west.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $dbu * 12 / 1000}] [$box yMin] \
      [expr {[$box xMin] + $dbu / 10}] [$box yMax]
  }
}

# global route
# Over the slices only M7 is open to the top, and the band under them holds the crossbars' buses, so
# the stock reserve of a quarter of each layer's tracks for the detailed router is kept.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports $::env(REPORTS_DIR) global_route
write_corner_timing $::env(REPORTS_DIR) global_route $corners

# the register branch and the register files padded again on the global routes, setup and hold
# repaired with 10 ps in hand, and the changed nets routed again
global_route -start_incremental
pad_register_branch [$block findInst clock_registers] [register_branch_target $::env(SLICE_SLOW_LIB)] \
  $register_pad_cell -global_routing
pad_register_files BUFx4f_ASAP7_75t_SL -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_stage_reports $::env(REPORTS_DIR) global_route_repaired
write_corner_timing $::env(REPORTS_DIR) global_route_repaired $corners
write_db $::env(RESULTS_DIR)/5_1_global_route.odb

# fillers before the detailed route, so that the router sees their metal; each threshold flavour
# fills beside its own kind, and the kit's decaps are among them
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc_first.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_2_detailed_route.odb

# post-route round
# Extracted wires time the clock and the short hold paths better than the global routes do, so the
# register branch is padded again on them and setup and hold are repaired. The nets of every cell
# that came, went, moved, changed size or changed nets lose their wires and are routed again.
proc cell_connections {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [[$iterm getNet] getName] : [continue]}
    }]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}$nets]
  }
  return $cells
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_detailed_route.spef
read_spef $::env(RESULTS_DIR)/5_2_detailed_route.spef
write_corner_timing $::env(REPORTS_DIR) detailed_route $corners
remove_fillers
set before [cell_connections]
global_route -start_incremental
pad_register_branch [$block findInst clock_registers] [register_branch_target $::env(SLICE_SLOW_LIB)] \
  $register_pad_cell ""
pad_register_files BUFx4f_ASAP7_75t_SL ""
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
set after [cell_connections]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend changed {*}[lrange $cell 3 end]
    if {[dict exists $before $name]} {
      lappend changed {*}[lrange [dict get $before $name] 3 end]
    }
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend changed {*}[lrange $cell 3 end]
  }
}
set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "post-route round: [llength [lsort -unique $changed]] nets changed, $rerouted of them lose their wires"
global_route -end_incremental
filler_placement $fillers
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt

# supply pins of the clock buffers, repair cells and fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
