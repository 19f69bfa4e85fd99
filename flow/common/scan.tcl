# scan insertion by odb: register swap after the floorplan, chains stitched by placement after a first
# global placement, lockup latches at the block's edge, and a buffer tree on the scan enable
# Spare cells are on no chain: the swap, the chain order and the top's segments skip them.

source [file join [file dirname [info script]] spares.tcl]

# the kit's scan twin of a register master, or "" where the master is no plain register
# (DFFHQN and SDFH both store the complement and name it QN, and so do DFFLQN and SDFL)
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> size tail]} {
    return SDFHx${size}_$tail
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master -> size tail]} {
    return SDFLx${size}_$tail
  }
  return ""
}

proc is_scan_register {inst} {
  expr {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![is_spare $inst]}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# replaces every register by its scan twin under the same name and placement group, with SE on the
# scan enable's net; a sequential cell that has no twin and is neither clock gate nor scan register stops the step
proc swap_scan_registers {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set master [$inst getMaster]
    set name [$master getName]
    set twin [scan_twin $name]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDF)} $name]} {
        error "[$inst getName]: $name has no scan twin"
      }
      continue
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan registers parted into equal vertical strips from west to east, each ordered up its western
# half and down its eastern half, so that every chain starts and ends near the south edge
proc chain_order {chains} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_register $inst]} {
      lappend placed [list {*}[inst_center $inst] $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set order {}
  for {set k 0} {$k < $chains} {incr k} {
    set strip [lrange $placed [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend order [lmap entry [concat $up $down] {lindex $entry 2}]
  }
  return $order
}

# stitches scan_in[k] through chain k and a lockup latch to scan_out[k]; the latch takes the clock of
# the chain's last register and sits at the scan_out port, and the port's former driver goes
proc stitch_scan_chains {order lockup_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set k 0
  foreach chain $order {
    set net [port_net "scan_in\[$k\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${k}_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    set last [lindex $chain end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$k"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $net

    set out_net [port_net "scan_out\[$k\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    [$latch findITerm Q] connect $out_net
    set pin_box [[[$block findBTerm "scan_out\[$k\]"] getBPins] getBBox]
    $latch setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $latch setPlacementStatus PLACED
    incr k
  }
  eliminate_dead_logic
}

# pins split by place into groups of at most the fan-out, halving the longer side each time
proc split_by_place {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

# a tree of buffers on a net, each at the centre of the loads it drives, level by level until the
# net's own driver sees no more than the fan-out; repair keeps it as built
proc buffer_tree {net_name cell fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set level 0
  set buffers 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [inst_center [$iterm getInst]] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout} break
    set group_index 0
    foreach group [split_by_place $loads $fanout] {
      set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double([$block getDbUnitsPerMicron])}]
      set name "${net_name}_tree${level}_$group_index"
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
      incr group_index
      incr buffers
    }
    incr level
  }
  set_dont_touch [get_cells "${net_name}_tree*"]
  set_dont_touch [get_nets "${net_name}_tree*"]
  return $buffers
}
