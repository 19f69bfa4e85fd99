# one hand-off view of a routed level in a session of its own, since a session with several corners
# loaded gives every timing view the slow corner's clock-to-output:
#   FLOW_VIEW = sdc: the constraints of the mode named by SIGNOFF_MODE (func, bist, shift or capture), with
#     the clocks propagated and the port budgets resolved on the extracted wires, as sign-off (or,
#     for capture, flat timing) reads them at that mode
#   FLOW_VIEW = lib: the timing model of the corner FLOW_CORNER, in the union of the modes as the
#     flow times it, from the constraints without their driving cells (which the model would count
#     into every arc); at the slow corner the abstract LEF too
#   FLOW_VIEW = netlist: the Verilog netlist without the physical-only cells, and beside it
#     (NAME_physical.v) the netlist with them, with a list of those cells in FLOW_VIEW_CELLS
#   FLOW_VIEW = spares: the spare cells, one a line with cell, location in um and orientation, and
#     'used, drives NET' where a metal-only change has connected the cell's output to another cell
# variables: those of flow/common/setup.tcl (FLOW_DB is the final database), FLOW_SPEF (its
# extracted parasitics), FLOW_VIEW and FLOW_VIEW_OUT (the file written; the LEF goes beside it)

set view $::env(FLOW_VIEW)
set out $::env(FLOW_VIEW_OUT)
if {$view ni {sdc lib netlist spares}} {
  error "FLOW_VIEW is $view, not sdc, lib, netlist or spares"
}

# spare cells
if {$view eq "spares"} {
  source flow/common/spares.tcl
  read_db $::env(FLOW_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set groups {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
    lassign [$inst getLocation] x y
    # a spare whose output reaches a cell outside the spare groups was taken by a metal-only change:
    # marked used, with the net it drives
    set driven {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![is_spare [$load getInst]]} {
          lappend driven [[$iterm getNet] getName]
          break
        }
      }
    }
    set line [format "%-20s %-24s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    if {[llength $driven]} {
      append line " used, drives [join $driven {, }]"
    }
    lappend lines $line
    regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  if {![llength $lines]} {
    error "no spare cells in $::env(FLOW_DB)"
  }

  # groups nearest the test port's registers (u_tap/*), by the Manhattan distance from a group's
  # centre to the register's centre, with the nearest register of the data shift register apart: a
  # metal-only change of the test port takes its spares from the first of these
  source flow/$::env(FLOW_DESIGN)/config.tcl
  set centres [dict create]
  foreach inst [spare_insts] {
    regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group
    set box [$inst getBBox]
    dict lappend centres $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set tap_registers {}
  foreach inst [$block getInsts] {
    if {[string match "u_tap/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend tap_registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set near_lines {}
  if {[llength $tap_registers]} {
    set near {}
    dict for {group boxes} $centres {
      set xs {}
      set ys {}
      foreach {xl yl xh yh} $boxes {
        lappend xs $xl $xh
        lappend ys $yl $yh
      }
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set best {}
      set best_shift {}
      set within 0
      foreach register $tap_registers {
        lassign $register name rx ry
        set d [expr {(abs($rx - $cx) + abs($ry - $cy)) / $dbu}]
        if {$d <= $spare_reach} {
          incr within
        }
        if {![llength $best] || $d < [lindex $best 1]} {
          set best [list $name $d]
        }
        if {[string match "u_tap/data_shift*" $name] && (![llength $best_shift] || $d < [lindex $best_shift 1])} {
          set best_shift [list $name $d]
        }
      }
      if {$within} {
        lappend near [list $group [lindex $best 1] [lindex $best 0] $within {*}$best_shift]
      }
    }
    if {![llength $near]} {
      error "spares: no group within [format %.1f $spare_reach] um of a test port register"
    }
    lappend near_lines "groups within [format %.1f $spare_reach] um (the spare reach) of a test port register (u_tap), nearest first:"
    lappend near_lines [format "%-10s %8s %-54s %6s %8s %s" group um "nearest register" within um \
      "nearest register of the data shift register"]
    foreach entry [lsort -real -index 1 $near] {
      lassign $entry group distance name within shift_name shift_distance
      lappend near_lines [format "%-10s %8.1f %-54s %6d %8.1f %s" $group $distance $name $within \
        $shift_distance $shift_name]
    }
  }

  set out_file [open $out w]
  puts $out_file "design $::env(FLOW_DESIGN) spare cells [llength $lines] in [llength $groups] groups"
  puts $out_file "name                 cell                        x (um)    y (um) orientation"
  puts $out_file [join $lines "\n"]
  if {[llength $near_lines]} {
    puts $out_file ""
    puts $out_file [join $near_lines "\n"]
  }
  close $out_file
  exit
}

# netlists
# A physical-only cell is one without a logic function: every pin of its master is a supply pin.
# In ASAP7 these are the tap, filler and decap cells; tie cells drive a constant and stay in. A
# master of that kind under any other name stops the session, so that the definition written in the
# manifest holds.
if {$view eq "netlist"} {
  read_db $::env(FLOW_DB)
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
        break
      }
    }
    if {!$logic} {
      dict incr counts [$master getName]
    }
  }
  set physical_only [lsort [dict keys $counts]]
  foreach name $physical_only {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      error "$name has no logic function but is no tap, filler or decap cell"
    }
  }
  if {[llength $physical_only] == 0} {
    error "no physical-only cells in $::env(FLOW_DB): taps and fill are missing"
  }

  write_verilog -remove_cells $physical_only $out
  write_verilog [file rootname $out]_physical.v
  set list [open $::env(FLOW_VIEW_CELLS) w]
  foreach name $physical_only {
    puts $list "$name [dict get $counts $name]"
  }
  close $list
} else {
  if {$view eq "lib"} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
      error "a timing model is written in the union of the modes: leave SIGNOFF_MODE unset"
    }
    set views_sdc [file rootname $out].sdc.in
    set source [open $::env(FLOW_SDC)]
    set copy [open $views_sdc w]
    foreach line [split [read $source] "\n"] {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
      }
    }
    close $source
    close $copy
    set ::env(FLOW_SDC) $views_sdc
  } elseif {![info exists ::env(SIGNOFF_MODE)]} {
    error "the constraints of a mode need SIGNOFF_MODE"
  }

  set ::clock_tree_built 1
  source flow/common/setup.tcl

  # the port budgets count from the mean clock arrival, so the constraints are read again once the
  # wires are known
  read_spef $::env(FLOW_SPEF)
  read_sdc $::env(FLOW_SDC)

  set design $::env(FLOW_DESIGN)
  if {$view eq "sdc"} {
    write_sdc -no_timestamp $out
  } else {
    write_timing_model -library_name ${design}_$corner -cell_name $design $out
    file delete [file rootname $out].sdc.in
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers [file dirname $out]/$design.lef
    }
  }
}
