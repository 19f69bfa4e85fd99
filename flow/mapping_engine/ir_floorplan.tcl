# static drop of the top's grid on the floorplan, before any cell is placed, at estimated power
source $::env(FLOW_DIR)/common/setup.tcl

# resistances
# Per square for each metal, from the platform's wire resistance per um at minimum width; the kit
# gives M8 and M9 none, so they take M7's. Per cut for each via layer.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# power
# Measured figures, where a routed run has given them: each register file draws 6.8 mW and the
# shared logic 6.6 mW at the workload (sign-off's power check of the routed top), and each slice
# 58 mW (the slice's sign-off power, runs/signoff.csv). The shared logic is spread evenly over the
# band's rows and carried by its tap cells, since no cell is placed yet. The first floorplan runs
# took the specification's 2 mW a register file and 25 mW a slice, and read 0.99% where the routed
# top then read 2.29%.
set slice_mw 58.0
set regfile_mw 6.8
set shared_logic_mw 6.6
set taps [get_cells -filter "ref_name == TAPCELL_ASAP7_75t_R"]
foreach cell [get_cells -filter "ref_name == mapping_slice"] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$slice_mw * 1e-3}]
}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$regfile_mw * 1e-3}]
}
foreach cell $taps {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$shared_logic_mw * 1e-3 / [llength $taps]}]
}
set total_mw [expr {4 * $slice_mw + 4 * $regfile_mw + $shared_logic_mw}]

# drop from the bumps
set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(REPORTS_DIR)/ir_floorplan.txt w]
puts $report [format "power %.1f mW: slices %.1f mW each, register files %.1f mW each, shared logic %.1f mW" $total_mw $slice_mw $regfile_mw $shared_logic_mw]
puts $report [format "supply %.3f V, fed at the bump points of bumps_VDD.vsrc and bumps_VSS.vsrc" $volts]
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $volts : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/bumps_$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/ir_floorplan_$net.csv -error_file $::env(REPORTS_DIR)/ir_floorplan_$net.errors

  set stream [open $::env(REPORTS_DIR)/ir_floorplan_$net.csv]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set drop [expr {abs([lindex $fields end] - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $stream
  puts $report [format "%s worst drop %.2f mV, %.2f%% of the supply, at %s" $net [expr {$worst * 1e3}] [expr {100 * $worst / $volts}] $where]
}
close $report
