# routing of revision B's changed nets in a scratch session, every other wire held in place
# variables: KIT_TECH_LEF, KIT_CELL_LEFS, KIT_SRAM_LEFS (the slice's abstract included), THREADS,
# ECO_OUT (folder of the ECO stage: patched.def and changed_nets.txt in it), ECO_LAYER_TRIES (metal
# ranges to try, lowest first, such as "M2-M3 M2-M4")
# writes: ECO_OUT/routed_changed.def (the scratch design, of which only the changed nets' wiring is
# used), ECO_OUT/route.txt (the range that routed, and the router's violation count of each try)
#
# An incremental route of the whole database moves neighbours and clock trunks. Here the patched
# design is read from its DEF into a scratch session, every net but the changed ones becomes special
# and its wires become special wires of the same shapes and vias, which neither router changes, and
# only the changed nets are routed, on the lowest metal range of ECO_LAYER_TRIES that routes them
# without a violation. scripts/def_splice.py then copies their wiring into the patched DEF.

set out $::env(ECO_OUT)
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open $out/changed_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
if {![llength $changed]} {
  error "route: no changed nets"
}

# The router holds a special wire to its layer's own spacing only. A net with a non-default rule (the
# clock nets' double spacing) therefore gets a routing blockage around each of its wire and via
# shapes, wider on each side by the rule's spacing less the layer's, so that the changed nets keep
# the rule's spacing from it.
proc keep_out_ruled_wire {block net wire} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq ""} {
    return
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || $layer_rule eq ""} {
        continue
      }
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra <= 0} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {$x_min - $extra}] [expr {$y_min - $extra}] \
        [expr {$x_max + $extra}] [expr {$y_max + $extra}]
      incr ::keepouts
    }
  }
}

# every other net keeps its wiring as special wires
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
set keepouts 0
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    if {[$net isSpecial]} {
      error "route: changed net [$net getName] is special"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    keep_out_ruled_wire $block $net $wire
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && $via ne ""} {
          set box [$via getBBox]
        } else {
          set via [$shape getVia]
          set box [$via getBBox]
        }
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "route: $held nets held as special wires ($boxes shapes), [llength $changed] nets to route"
puts "route: $keepouts routing blockages beside wires of nets with a non-default rule"

set report {}
set routed ""
foreach range $::env(ECO_LAYER_TRIES) {
  foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  lassign [split $range -] low high
  set_routing_layers -signal $range
  global_route -verbose
  set drc $out/route_drc_$range.rpt
  detailed_route -output_drc $drc -bottom_routing_layer $low -top_routing_layer $high -verbose 1
  # only a violation with a changed net among its sources counts: the blockages touch held wires of
  # other nets, which are not routed here and keep their released shapes
  if {![file exists $drc]} {
    error "route: the router wrote no violation report $drc"
  }
  set handle [open $drc]
  set text [read $handle]
  close $handle
  set violations 0
  set held_violations 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
      error "route: a violation without sources in $drc"
    }
    set mine 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[string range $source 4 end] in $changed} {
        set mine 1
      }
    }
    if {$mine} {
      incr violations
    } else {
      incr held_violations
    }
  }
  set open {}
  foreach name $changed {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    set wire [$net getWire]
    if {$pins > 1 && ($wire eq "NULL" || $wire eq "")} {
      lappend open $name
    }
  }
  lappend report "range $range: $violations violations on changed nets ($held_violations between held wires and\
    blockages, not counted), [llength $open] changed nets without wires [join $open]"
  puts "route: [lindex $report end]"
  if {$violations == 0 && ![llength $open]} {
    set routed $range
    break
  }
}
set handle [open $out/route.txt w]
puts $handle [join $report "\n"]
if {$routed eq ""} {
  puts $handle "no range routed the changed nets cleanly"
  close $handle
  error "route: no range of $::env(ECO_LAYER_TRIES) routed the changed nets without a violation"
}
puts $handle "routed on $routed"
close $handle
write_def $out/routed_changed.def
