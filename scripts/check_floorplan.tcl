# Holds a DEF of the slice, and the flow's settings, to the plan's floorplan and scan targets. Run by
# OpenROAD from the repository's root, with the KIT_* variables of tools/tools.mk and CHECK_DEF naming
# the floorplan's or the placement's DEF. On a floorplan (standard cells not yet placed) it judges the
# starting utilization; on a placement the keep-outs, the scan chains and the scan enable's tree.
# Spare cells are counted apart: they are left out of the utilization and of the chains, and are
# checked as spares (whole groups, locked, inputs on their own group's tie cells, outputs open).
# Every missed target prints a FAIL line, and the exit status is then 1, as it is for any error.

set targets {
  utilization 0.53
  utilization_tolerance 0.005
  aspect 1.4
  aspect_tolerance 0.01
  top_layer M6
  chains 8
  chain_balance 1.05
  lockup DLLx1_ASAP7_75t_R
  enable_fanout 32
  clock_offset 1.0
  flush 0.3
  spare_share 0.01
}
set failures 0

proc check {ok text} {
  global failures
  puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

source flow/mapping_slice/config.tcl
source flow/common/macros.tcl
source flow/common/spares.tcl

# the flow's settings
check [expr {$core_utilization == [dict get $targets utilization]}] "flow sets the starting utilization to $core_utilization"
check [expr {$core_aspect == [dict get $targets aspect]}] "flow sets height over width to $core_aspect"
check [expr {[lindex [split $signal_layers -] 1] eq [dict get $targets top_layer] && $top_routing_layer eq [dict get $targets top_layer]}] \
  "flow routes signals on $signal_layers, top layer $top_routing_layer"
check [expr {[lindex [split $clock_layers -] 1] eq [dict get $targets top_layer]}] "flow routes clocks on $clock_layers"
check [expr {$scan_chains == [dict get $targets chains]}] "flow stitches $scan_chains chains"
check [expr {$lockup_cell eq [dict get $targets lockup]}] "flow ends each chain's slice segment on $lockup_cell"
check [expr {$tree_fanout <= [dict get $targets enable_fanout]}] "flow gives scan_en a tree of fan-out $tree_fanout"

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
# A DEF carries no core area, and the reverse macros cut every row, so the rows' bounding box is no
# measure of it: the core is the die less the flow's core spacing.
set die_box [$block getDieArea]
set space [expr {round($core_space * [$block getDbUnitsPerMicron])}]
set core [odb::Rect]
$core init [expr {[$die_box xMin] + $space}] [expr {[$die_box yMin] + $space}] \
  [expr {[$die_box xMax] - $space}] [expr {[$die_box yMax] - $space}]
set die [$block getDieArea]

set cells {}
set macros {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare $inst]} {
    lappend spares $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set placed [expr {[llength [lmap inst $cells {expr {[$inst isPlaced] ? $inst : [continue]}}]] == [llength $cells]}]
puts "[file tail $::env(CHECK_DEF)]: [llength $cells] standard cells, [llength $macros] macros, [expr {$placed ? {placed} : {not placed}}]"

# outline and utilization (cells, taps and macros over the core)
set aspect [expr {double([$core dy]) / [$core dx]}]
check [expr {abs($aspect - [dict get $targets aspect]) <= [dict get $targets aspect_tolerance]}] \
  [format "core %.2f x %.2f um, height over width %.3f" [um [$core dx]] [um [$core dy]] $aspect]
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set size [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $size}]
  } else {
    set area [expr {$area + $size}]
  }
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
set spare_share [expr {$spare_area / (double([$core dx]) * [$core dy])}]
if {$placed} {
  puts [format "note: utilization after placement and repair %.3f" $utilization]
} else {
  check [expr {abs($utilization - [dict get $targets utilization]) <= [dict get $targets utilization_tolerance]}] \
    [format "starting utilization %.3f (target %.2f), spare cells left out" $utilization [dict get $targets utilization]]
}

proc is_spare_net {net} {
  string match "$::spare_prefix*" [$net getName]
}

# spare cells: whole groups of the flow's mix, locked in rows, every input on a tie cell of its own
# group and every output open, and a small share of the core beside the utilization above
set kinds [dict create]
set unlocked 0
set wrong_inputs 0
set unclocked 0
set driven 0
foreach inst $spares {
  regexp "^(${spare_prefix}g\\d+_)(\\w+)\$" [$inst getName] -> group kind
  dict lappend kinds $kind [[$inst getMaster] getName]
  if {![$inst isFixed]} {
    incr unlocked
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && ([$clock getNet] eq "NULL" || [is_spare_net [$clock getNet]])} {
    incr unclocked
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list ${group}tiehi_net ${group}tielo_net]} {
        incr wrong_inputs
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {H L}} {
      incr driven
    }
  }
}
set groups [expr {[dict exists $kinds [lindex $spare_cells 0]] ? [llength [dict get $kinds [lindex $spare_cells 0]]] : 0}]
set whole 1
foreach {kind master} $spare_cells {
  set whole [expr {$whole && [dict exists $kinds $kind] && [lsort -unique [dict get $kinds $kind]] eq [list $master]
    && [llength [dict get $kinds $kind]] == $groups}]
}
check [expr {$groups > 0 && $whole && [dict size $kinds] == [llength $spare_cells] / 2}] \
  "[llength $spares] spare cells in $groups whole groups of [expr {[llength $spare_cells] / 2}] cells"
check [expr {$unlocked == 0 && $wrong_inputs == 0 && $driven == 0 && $unclocked == 0}] \
  "spare cells: $unlocked not locked, $wrong_inputs inputs not on their group's tie cells, $driven outputs connected, $unclocked registers without a clock net"
check [expr {$spare_share <= [dict get $targets spare_share]}] \
  [format "spare cells %.1f um2, %.2f%% of the core beside the utilization (at most %.0f%%)" \
    [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}] [expr {100 * $spare_share}] [expr {100 * [dict get $targets spare_share]}]]

# macros: forward ways flush with the north edge, reverse ways with the west or east edge, all
# unrotated or mirrored about the vertical axis, with their pins facing the logic
set forward [find_macros $forward_ways]
set reverse [find_macros $reverse_ways]
check [expr {[llength $forward] > 0 && [llength $forward] == [llength $reverse] && [llength $forward] + [llength $reverse] == [llength $macros]}] \
  "[llength $forward] forward and [llength $reverse] reverse ways make up all [llength $macros] macros"
foreach way $forward {
  set box [$way getBBox]
  set edge [signal_pin_edge $way]
  set room [expr {$edge eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  check [expr {[um [expr {[$core yMax] - [$box yMax]}]] < [dict get $targets flush] && [$way getOrient] in {R0 MY} && $edge in {east west} && [um $room] > 5.0}] \
    "forward [$way getName] [$way getOrient] at the north edge, pins facing $edge with [format %.1f [um $room]] um of core before them"
}
foreach way $reverse {
  set box [$way getBBox]
  set edge [signal_pin_edge $way]
  set west [expr {[um [expr {[$box xMin] - [$core xMin]}]] < [dict get $targets flush]}]
  set east [expr {[um [expr {[$core xMax] - [$box xMax]}]] < [dict get $targets flush]}]
  check [expr {($west && $edge eq "east" && [$way getOrient] eq "MY") || ($east && $edge eq "west" && [$way getOrient] eq "R0")}] \
    "reverse [$way getName] [$way getOrient] at the [expr {$west ? {west} : $east ? {east} : {no}}] edge, pins facing $edge"
}

# keep-outs: no standard cell inside a macro's halo
set intruders 0
if {$placed} {
  foreach way $macros {
    set box [$way getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "$intruders standard cells inside the $macro_halo um keep-out round the macros"
}

# ports on the south edge, on the flow's layer, the clock at the middle
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBPins]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] != [$die yMin] || $layer ne $pin_layer} {
    lappend misplaced [$bterm getName]
  }
}
check [expr {![llength $misplaced]}] "every signal port on the south edge on $pin_layer[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
set clock_box [[[$block findBTerm $clock_pin] getBPins] getBBox]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
check [expr {abs($clock_offset) <= [dict get $targets clock_offset]}] [format "%s %.2f um from the middle of the south edge" $clock_pin $clock_offset]

# supply: straps end on M6 and the block's supply pins are there
set top_layer [dict get $targets top_layer]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set levels {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend levels [[$sbox getTechLayer] getRoutingLevel]
      }
    }
  }
  set pin_layers [lsort -unique [lmap bpin [[$block findBTerm $net_name] getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
  check [expr {[llength $levels] && [tcl::mathfunc::max {*}$levels] == $top_level && $pin_layers eq [list $top_layer]}] \
    "$net_name straps end on $top_layer with pins on $pin_layers"
}

# scan chains from scan_in[k] through the registers and a lockup latch to scan_out[k]; repair may
# have put buffers or inverters between two links
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# ports that a net reaches, also through buffers and inverters
proc chain_ports {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend ports {*}[chain_ports [$output getNet]]
        }
      }
    }
  }
  return $ports
}
if {$placed} {
  set registers {}
  set plain 0
  # the spare registers are in $spares, on no chain and counted there
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $name]} {
      dict set registers [$inst getName] 0
    } elseif {[regexp {^DFF} $name]} {
      incr plain
    }
  }
  check [expr {$plain == 0}] "$plain registers without scan"
  set spare_registers [lmap inst $spares {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
  set scan_pins [llength [lmap inst $spare_registers {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]]
  check [expr {[llength $spare_registers] == $groups && $scan_pins == 0}] \
    "[llength $spare_registers] spare registers, one a group, plain and on no chain, counted apart"
  set lengths {}
  for {set k 0} {$k < [dict get $targets chains]} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set latch ""
    set problem ""
    while {$net ne "NULL" && $problem eq ""} {
      set next ""
      foreach iterm [chain_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [dict exists $registers [$inst getName]]} {
          if {$next ne ""} {
            set problem ", forks at [$net getName]"
          }
          set next $inst
        } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $lockup_cell} {
          set latch $inst
        }
      }
      if {$next eq ""} break
      if {[dict get $registers [$next getName]]} {
        set problem ", meets [$next getName] twice"
      }
      dict set registers [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set ok 0
    if {$latch ne "" && $problem eq ""} {
      set ok [expr {"scan_out\[$k\]" in [chain_ports [[$latch findITerm Q] getNet]]}]
    }
    check [expr {$ok && $length > 0}] "chain $k: $length registers from scan_in\[$k\] through a lockup latch to scan_out\[$k\]$problem"
    lappend lengths $length
  }
  set unchained [llength [lmap {name seen} $registers {expr {$seen ? [continue] : $name}}]]
  check [expr {$unchained == 0}] "$unchained scan registers on no chain"
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$mean > 0 && $longest <= [dict get $targets chain_balance] * $mean}] \
    [format "longest chain %d registers, %.3f times the mean of %.1f" $longest [expr {$mean > 0 ? $longest / $mean : 0}] $mean]

  set enable_loads [llength [lmap iterm [[[$block findBTerm scan_en] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  check [expr {$enable_loads <= [dict get $targets enable_fanout]}] "scan_en port drives $enable_loads pins through its tree"
}

puts "[expr {$failures ? "FAILED: $failures" : "PASSED: all"}] floorplan and scan targets of [file tail $::env(CHECK_DEF)]"
exit [expr {$failures ? 1 : 0}]
