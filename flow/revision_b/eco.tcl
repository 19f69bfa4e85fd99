# ECO stage of revision B, a metal-only change: the named edits of the logic derivation, made with
# spare cells on a copy of the base's routed top database
# variables: FLOW_DIR, FLOW_DESIGN, FLOW_DB (the base's final database, read only), ECO_EDITS (the
# derivation's edits), ECO_OUT (folder of this stage)
# writes: ECO_OUT/patched.odb and patched.def (the edited top, changed nets without wires),
# ECO_OUT/changed_nets.txt (one net a line), ECO_OUT/eco.txt (the spares chosen and each edit),
# ECO_OUT/core_area.txt (the base's core area in database units)
#
# Each edit's spare group is chosen by query: of the groups whose needed cells are free (every input
# on the group's tie nets, the output open), the one nearest the instances that the edits touch, by
# the Manhattan distance from the group's centre to each instance's centre, as the spare list of the
# hand-off measures it; all of them must lie within the spare reach of the top's configuration, or the
# stage stops. One group serves every edit where one lies within reach of all of them; otherwise each
# edit takes the nearest group within its own reach. The chosen spares lose dont_touch for the edit
# only, keep their LOCKED placement, and get dont_touch back. No cell is added, removed, moved or
# resized; the stage checks the instance count, every instance's master, place and status afterwards.

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/$::env(FLOW_DESIGN)/config.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out
set log {}
proc note {line} {
  lappend ::log $line
  puts $line
}

# the base as read: every instance's master, place, orientation and status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# the edits
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend edits $line
}
close $handle
if {![llength $edits]} {
  error "eco: no edits in $::env(ECO_EDITS)"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net $name"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the spare groups, each with its centre, its tie nets and which of its logic cells are free
set groups [dict create]
foreach inst [spare_insts] {
  if {![regexp "^(${spare_prefix}g\\d+)_(\\w+)$" [$inst getName] -> group kind]} {
    error "eco: spare [$inst getName] has no group"
  }
  dict lappend groups $group $kind $inst
}
proc group_centre {members} {
  set xs {}
  set ys {}
  foreach {kind inst} $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
proc tie_net {members kind} {
  set inst [dict get $members $kind]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}
proc is_free {inst members} {
  set ties [list [tie_net $members tiehi] [tie_net $members tielo]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
      if {$net eq "NULL" || $net ni $ties} {
        return 0
      }
    }
  }
  return 1
}

# the instances each edit touches and the spare kinds it needs
set touched {}
set kinds {}
foreach edit $edits {
  switch -- [lindex $edit 0] {
    rewire {
      lappend touched [find_inst [lindex $edit 1]]
    }
    connect {
      lappend touched [find_inst [lindex $edit 1]]
    }
    spare {
      lappend kinds [lindex $edit 2]
    }
    default {
      error "eco: unknown edit: $edit"
    }
  }
}
set touched [lsort -unique $touched]

proc distance {group_members inst} {
  lassign [group_centre $group_members] gx gy
  lassign [centre $inst] x y
  expr {(abs($gx - $x) + abs($gy - $y)) / $::dbu}
}

# one group for every edit: the free group nearest all touched instances
set best {}
dict for {group members} $groups {
  set ok 1
  foreach kind $kinds {
    if {![dict exists $members $kind] || ![is_free [dict get $members $kind] $members]} {
      set ok 0
    }
  }
  if {!$ok} {
    continue
  }
  set worst 0.0
  foreach inst $touched {
    set worst [expr {max($worst, [distance $members $inst])}]
  }
  if {![llength $best] || $worst < [lindex $best 1]} {
    set best [list $group $worst]
  }
}
if {![llength $best]} {
  error "eco: no spare group has free cells of the kinds $kinds"
}
lassign $best chosen worst
if {$worst > $spare_reach} {
  error "eco: the nearest free group, $chosen, lies [format %.1f $worst] um from the farthest touched instance,\
    beyond the spare reach of [format %.1f $spare_reach] um; the edits would need groups of their own"
}
set members [dict get $groups $chosen]
note "spare group chosen: $chosen, centre ([join [lmap v [group_centre $members] {format %.3f [expr {$v / $dbu}]}] {, }]) um,\
  [format %.1f $worst] um from the farthest touched instance (reach [format %.1f $spare_reach] um)"
foreach inst $touched {
  note "  [$inst getName]: [format %.1f [distance $members $inst]] um"
}

# the edits; every net whose pins change loses its wires and is listed for routing
set changed [dict create]
proc changed_net {net} {
  dict set ::changed [$net getName] 1
}
proc with_touch_lifted {inst script} {
  set was [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $was
  return $was
}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed_net $old
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    set old_name [$old getName]
  } else {
    set old_name (open)
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
  changed_net $net
  note "  [$inst getName] $pin: $old_name -> [$net getName]"
}
proc resolve_net {name members} {
  switch -- $name {
    tie0 { return [tie_net $members tielo] }
    tie1 { return [tie_net $members tiehi] }
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    return $net
  }
  if {[string match "eco_revb_*" $name]} {
    note "  new net $name"
    return [odb::dbNet_create [ord::get_db_block] $name]
  }
  error "eco: no net $name"
}

set used {}
foreach edit $edits {
  note "edit: $edit"
  switch -- [lindex $edit 0] {
    rewire {
      lassign $edit - name pin target
      set inst [find_inst $name]
      set was [with_touch_lifted $inst {move_pin $inst $pin [resolve_net $target $members]}]
      if {$was} {
        error "eco: $name is dont_touch, and only spares are edited"
      }
    }
    spare {
      set kind [lindex $edit 2]
      set inst [dict get $members $kind]
      lappend used $inst
      if {[$inst getPlacementStatus] ne "LOCKED"} {
        error "eco: spare [$inst getName] is not LOCKED"
      }
      set was [with_touch_lifted $inst {
        foreach {pin name} [lrange $edit 3 end] {
          move_pin $inst $pin [resolve_net $name $members]
        }
      }]
      if {!$was || ![$inst isDoNotTouch]} {
        error "eco: spare [$inst getName] was not dont_touch before the edit, or is not after it"
      }
      note "  spare [$inst getName] ([[$inst getMaster] getName]): dont_touch lifted for the edit and set again,\
        placement [$inst getPlacementStatus]"
    }
    connect {
      lassign $edit - name pin target
      set inst [find_inst $name]
      with_touch_lifted $inst {move_pin $inst $pin [resolve_net $target $members]}
    }
  }
}

# no cell added, removed, moved or resized
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: instance $name was added"
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $before $name]} {
    error "eco: instance $name changed: [dict get $before $name] -> $now"
  }
}
if {$count != [dict size $before]} {
  error "eco: [dict size $before] instances before, $count after"
}
note "instances: $count before and after, none added, removed, moved, resized or re-oriented"

# the changed nets lose their wires; a net left with one pin keeps none
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  set pins [llength [$net getITerms]]
  note "changed net $name: $pins pins, wires removed"
}
set handle [open $out/changed_nets.txt w]
puts $handle [join $names "\n"]
close $handle
set handle [open $out/eco.txt w]
puts $handle [join $::log "\n"]
close $handle

# the core area, which a database read from DEF takes from the rows (the band south of the slices)
set core [$block getCoreArea]
set handle [open $out/core_area.txt w]
puts $handle "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $handle

write_db $out/patched.odb
write_def $out/patched.def
