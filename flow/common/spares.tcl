# spare cell groups for metal-only fixes
# Every group holds the cells below in one row, with its own tie cells. The mix follows the final
# netlists: x1 AND-OR and OR-AND gates and x1 inverters are the bulk of the logic, AO32 and OA332
# the most used complex gates, XOR2x2 the usual exclusive-or, BUFx2 the usual buffer and
# DFFHQNx1 every register before its scan swap. AO22x1 with one of the inverters on the select is
# the kit's multiplexer, as the kit has none.
set spare_prefix spare_
set spare_cells {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  ao32 AO32x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  oa332 OA332x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}

proc is_spare {inst} {
  string match "$::spare_prefix*" [$inst getName]
}

proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[is_spare $inst] ? $inst : [continue]}}
}

# occupied stretches of each row, in dbu, from the instances placed so far, the macros with their
# halos and the placement blockages
proc row_obstacles {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin 0
    if {[[$inst getMaster] isBlock]} {
      set margin $halo
      if {[$inst getHalo] ne "NULL"} {
        set margin [expr {max($halo, [[$inst getHalo] xMin])}]
      }
    }
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# free site stretches of every row as {y_min y_max x0 site orient {{first last} ...}}, site indices
# counted from the row's origin, last exclusive
proc free_row_sites {halo} {
  set obstacles [row_obstacles $halo]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] x0
    set count [$row getSiteCount]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle xl yl xh yh
      if {$yh <= [$box yMin] || $yl >= [$box yMax] || $xh <= [$box xMin] || $xl >= [$box xMax]} continue
      lappend taken [list [expr {max(0, ($xl - $x0) / $site)}] [expr {min($count, ($xh - $x0 + $site - 1) / $site)}]]
    }
    set free {}
    set start 0
    foreach stretch [lsort -integer -index 0 $taken] {
      lassign $stretch first last
      if {$first > $start} {
        lappend free [list $start $first]
      }
      set start [expr {max($start, $last)}]
    }
    if {$start < $count} {
      lappend free [list $start $count]
    }
    lappend rows [list [$box yMin] [$box yMax] $x0 $site [$row getOrient] $free]
  }
  return $rows
}

# the free stretch of sites nearest a point (dbu) that takes a group of the given width in sites:
# {distance row_index x y} with x, y the group's lower left corner, or {} where none does
proc nearest_free_place {rows x y sites} {
  set best {}
  set index 0
  foreach row $rows {
    lassign $row yl yh x0 site orient free
    set dy [expr {abs(($yl + $yh) / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      incr index
      continue
    }
    foreach stretch $free {
      lassign $stretch first last
      if {$last - $first < $sites} continue
      set start [expr {int(round(($x - $x0) / double($site) - $sites / 2.0))}]
      set start [expr {min(max($start, $first), $last - $sites)}]
      set cx [expr {$x0 + ($start + $sites / 2.0) * $site}]
      set distance [expr {abs($cx - $x) + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $index [expr {$x0 + $start * $site}] $yl]
      }
    }
    incr index
  }
  return $best
}

# takes a group's sites out of its row's free stretches
proc take_sites {rows index x sites} {
  lassign [lindex $rows $index] yl yh x0 site orient free
  set first [expr {($x - $x0) / $site}]
  set last [expr {$first + $sites}]
  set left {}
  foreach stretch $free {
    lassign $stretch a b
    if {$b <= $first || $a >= $last} {
      lappend left $stretch
      continue
    }
    if {$a < $first} {
      lappend left [list $a $first]
    }
    if {$b > $last} {
      lappend left [list $last $b]
    }
  }
  lset rows $index 5 $left
  return $rows
}

# one group at a row place: its cells side by side in the row's orientation, locked, every input
# on one of the group's two tie cells in turn, outputs open and the register's clock on clock_net
proc create_spare_group {number orient x y clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "%sg%02d_" $::spare_prefix $number]
  set ties [dict create]
  # the tie nets take a name of their own: a netlist in which a net and a cell share a name is
  # refused by netlist readers (yosys: "Cannot add cell ... because a signal with the same name")
  foreach {kind pin} {tiehi H tielo L} {
    set net [odb::dbNet_create $block ${prefix}${kind}_net]
    dict set ties $kind $net
  }
  set insts {}
  set inputs 0
  foreach {kind master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $prefix$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [$master getWidth]}]
    lappend insts $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind in {tiehi tielo} && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect [dict get $ties $kind]
      } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $ties [lindex {tielo tiehi} [expr {$inputs % 2}]]]
        incr inputs
      }
    }
  }
  return $insts
}

proc group_centre {rows index x y width} {
  lassign [lindex $rows $index] yl yh
  list [expr {$x + $width / 2}] [expr {$y + ($yh - $yl) / 2}] $index $x $y
}

proc spare_group_sites {site} {
  set sites 0
  foreach {kind master_name} $::spare_cells {
    incr sites [expr {[[[ord::get_db] findMaster $master_name] getWidth] / $site}]
  }
  return $sites
}

# Group centres for one lattice, in dbu: first one at each anchor point, then one at each point of a
# diamond lattice of the given step from (x0, y0) that has free sites within half the reach and no
# group yet within half the reach, then one more wherever a row sample is still further than the
# reach from every group. Each group takes the free row place nearest its point. Returns the centres,
# the number added for gaps and the worst distance left.
proc plan_spare_groups {rows sites width reach anchors x0 y0 step samples} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set half [expr {$reach / 2}]
  set centres {}

  set points $anchors
  for {set j -1} {$y0 + $j * $step < [$core yMax] + $half} {incr j} {
    for {set i [expr {$j % 2 - 2}]} {$x0 + $i * $step < [$core xMax] + $half} {incr i 2} {
      lappend points [list [expr {$x0 + $i * $step}] [expr {$y0 + $j * $step}] lattice]
    }
  }
  foreach point $points {
    lassign $point x y kind
    if {$kind eq "lattice"} {
      set near 0
      foreach centre $centres {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $half} {
          set near 1
          break
        }
      }
      if {$near} continue
    }
    set place [nearest_free_place $rows $x $y $sites]
    if {![llength $place] || ($kind eq "lattice" && [lindex $place 0] > $half)} continue
    lassign $place distance index gx gy
    set rows [take_sites $rows $index $gx $sites]
    lappend centres [group_centre $rows $index $gx $gy $width]
  }

  set nearest [lrepeat [expr {[llength $samples] / 2}] [expr {1 << 40}]]
  set added 0
  set pending $centres
  while {1} {
    set worst -1
    set worst_at 0
    set k 0
    foreach {x y} $samples {
      set distance [lindex $nearest $k]
      foreach centre $pending {
        set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$d < $distance} {
          set distance $d
        }
      }
      lset nearest $k $distance
      if {$distance > $worst} {
        set worst $distance
        set worst_at $k
      }
      incr k
    }
    if {$worst <= $reach} break
    # the group goes to the centre of the uncovered samples within the reach of the worst one, so
    # that it covers as many of them as it can, or to the worst one where that place is too far
    set x [lindex $samples [expr {2 * $worst_at}]]
    set y [lindex $samples [expr {2 * $worst_at + 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set k 0
    foreach {sx sy} $samples {
      if {[lindex $nearest $k] > $reach && abs($sx - $x) + abs($sy - $y) <= $reach} {
        set sum_x [expr {$sum_x + $sx}]
        set sum_y [expr {$sum_y + $sy}]
        incr count
      }
      incr k
    }
    set place [nearest_free_place $rows [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $sites]
    if {[llength $place]} {
      lassign [group_centre $rows {*}[lrange $place 1 3] $width] cx cy
    }
    if {![llength $place] || abs($cx - $x) + abs($cy - $y) > $reach} {
      set place [nearest_free_place $rows $x $y $sites]
    }
    if {![llength $place] || [lindex $place 0] > $reach} {
      set dbu [$block getDbUnitsPerMicron]
      error [format "spares: no free place for a group within %.1f um of (%.1f, %.1f)" \
        [expr {double($reach) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $place distance index gx gy
    set rows [take_sites $rows $index $gx $sites]
    set pending [list [group_centre $rows $index $gx $gy $width]]
    lappend centres [lindex $pending 0]
    incr added
  }
  list $centres $added $worst
}

# Spare groups so that every point of the rows lies within the reach (um, Manhattan) of a group's
# centre, checked on samples every micron along the middle of each row. The lattice step is 0.95 of
# the reach, so that groups moved by a few sites to a free place still overlap; of eight offsets of
# the lattice the one that needs the fewest groups is kept. Anchors are points in um that get a group
# each before the lattice. The groups are locked before global placement and kept from the flow's
# optimization with dont_touch; the registers' clock pins go on clock_net.
proc place_spare_groups {reach halo clock_net anchors} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set rows [free_row_sites [expr {round($halo * $dbu)}]]
  set sites [spare_group_sites [lindex $rows 0 3]]
  set width [expr {$sites * [lindex $rows 0 3]}]
  set anchor_points [lmap anchor $anchors {lmap value $anchor {expr {round($value * $dbu)}}}]

  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
      lappend samples $x $y
    }
  }

  set core [$block getCoreArea]
  set step [expr {round(0.95 * $reach)}]
  set best {}
  foreach {dx dy} {0 0 0.5 0 1 0 1.5 0 0 0.5 0.5 0.5 1 0.5 1.5 0.5} {
    set plan [plan_spare_groups $rows $sites $width $reach $anchor_points \
      [expr {[$core xMin] + round($dx * $step)}] [expr {[$core yMin] + round($dy * $step)}] $step $samples]
    if {![llength $best] || [llength [lindex $plan 0]] < [llength [lindex $best 0]]} {
      set best $plan
    }
  }
  lassign $best centres added worst

  set number 0
  set spares {}
  foreach centre $centres {
    lassign $centre cx cy index gx gy
    lappend spares {*}[create_spare_group $number [lindex $rows $index 4] $gx $gy $clock_net]
    incr number
  }
  protect_spares
  puts [format "spares: %d groups (%d to fill gaps), %d cells, every row point within %.1f um of a group (worst %.1f um)" \
    $number $added [llength $spares] [expr {double($reach) / $dbu}] [expr {double($worst) / $dbu}]]
  return $number
}

# dont_touch on every spare cell and tie net, so that repair, buffer removal and dead logic
# elimination leave them; the tree builder refuses to connect a dont_touch register's clock pin
# (ODB-0370), so release_spare_clocks takes the registers out for the tree and this puts them back
proc protect_spares {} {
  set insts [lmap inst [spare_insts] {$inst getName}]
  if {![llength $insts]} {
    error "spares: no spare cells"
  }
  set_dont_touch [get_cells $insts]
  set_dont_touch [get_nets "$::spare_prefix*"]
}

# A spare register's clock pin leaves its net while the tree is built where a register of the same
# net stands within the limit (um, Manhattan) of it, so that the builder does not balance unused
# registers as sinks: with all 36 a slice in the tree, spread over the whole lattice, the slice's
# insertion delay rose by 30 ps and its worst clock slew to 94.4 of 100 ps. A spare register
# further than the limit from every register (in the top's sparse band, or under the slice's
# macros) stays a sink of the builder, which gives it a branch of its own: hung on a leaf net it
# pulled a clock wire of up to 159 um; given a buffer of its own fed from a net above the leaves it
# saw up to 202 ps of clock slew and 624 ps of latency after the tree, and given one at its leaf's
# nearest pin, 225 ps of slew over a run of 187 um. The builder may put such registers on a leaf
# with the design's own: at the top it put six on the log queue's output leaf, whose registers were
# then clocked 15 ps later at the fast corner. Returns the detached pins with their nets.
proc detach_spare_clocks {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$limit * $dbu}]
  set detached {}
  set kept 0
  foreach inst [spare_insts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spares: [$inst getName] has no clock"
    }
    lassign [iterm_center $iterm] x y
    set nearest ""
    foreach pin [$net getITerms] {
      if {[is_spare [$pin getInst]] || ![is_clock_sink $pin]} continue
      lassign [iterm_center $pin] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest ne "" && $nearest <= $limit} {
      $iterm disconnect
      lappend detached [list $iterm $net]
    } else {
      incr kept
      puts [format "spares: %s stays a sink of the tree, %s from the nearest register" [$inst getName] \
        [expr {$nearest eq "" ? "no register on its net" : [format "%.1f um" [expr {double($nearest) / $dbu}]]}]]
    }
  }
  if {![llength $detached] && !$kept} {
    error "spares: no spare registers"
  }
  puts "spares: [llength $detached] registers off the tree while it is built, $kept on it"
  return $detached
}

# Once the tree stands, each detached clock pin joins the leaf net of its own clock's tree that has
# a pin nearest to it: a leaf that already drives registers, so the spare register is clocked as its
# neighbours are, at their latency plus its short branch, and the tree is not rebuilt. The nearest
# pin of the net, not its driver, counts, since the router joins the new pin there (the drivers
# stood up to 71 um away). A later metal change can then use the spare register at the full clock
# rate without touching the tree. Leaves are the nets of the detached net's tree, reached through
# buffers and inverters only (no clock gate), that drive register clock pins. Prints each choice.
# A leaf net that already drives max_loads pins (the constraints' set_max_fanout) takes no spare
# register: in the four-way slice the nearest leaf of two spares had 32 loads, and sign-off's fanout
# check failed on 33.
proc leaf_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc hang_spare_clocks {detached {max_loads 32}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0
  set trees [dict create]
  foreach pair $detached {
    lassign $pair iterm root
    if {![dict exists $trees $root]} {
      set leaves [dict keys [dict filter [ungated_tree_nets $root] script {net sinks} {expr {$sinks > 0}}]]
      if {![llength $leaves]} {
        error "spares: the tree of [$root getName] has no leaf net"
      }
      dict set trees $root $leaves
    }
    lassign [iterm_center $iterm] x y
    set leaf ""
    foreach net [dict get $trees $root] {
      if {[leaf_loads $net] >= $max_loads} continue
      foreach pin [$net getITerms] {
        lassign [iterm_center $pin] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$leaf eq "" || $d < $distance} {
          set leaf $net
          set distance $d
        }
      }
    }
    if {$leaf eq ""} {
      error "spares: every leaf net of [$root getName] drives $max_loads pins already"
    }
    $iterm connect $leaf
    set distance [expr {double($distance) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    puts [format "spares: %s clocked from leaf %s, its nearest pin %.1f um away" \
      [[$iterm getInst] getName] [$leaf getName] $distance]
  }
  puts [format "spares: %d registers on leaf nets, furthest %.1f um from their leaf's nearest pin" \
    [llength $detached] $worst]
}

proc release_spare_clocks {} {
  set registers [lmap inst [spare_insts] {expr {[[$inst getMaster] isSequential] ? [$inst getName] : [continue]}}]
  if {![llength $registers]} {
    error "spares: no spare registers"
  }
  unset_dont_touch [get_cells $registers]
}

# mean position in um of some ports' pins
proc port_centroid {names} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

# count, cells by kind and area of the spares, and their share of the rows' area
proc spare_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create]
  set area 0.0
  set insts [spare_insts]
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set groups [dict get $kinds [lindex $::spare_cells 1]]
  set lines [list [format "spare cells: %d groups, %d cells, %.1f um2, %.2f%% of the rows' %.0f um2" \
    $groups [llength $insts] $area [expr {100 * $area / $rows}] $rows]]
  dict for {name count} $kinds {
    lappend lines [format "  %-24s %d" $name $count]
  }
  join $lines "\n"
}
