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

# every other net keeps its wiring as special wires
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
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
  set violations 0
  if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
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
  lappend report "range $range: $violations violations, [llength $open] changed nets without wires [join $open]"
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
