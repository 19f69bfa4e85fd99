# ECO on the routed top, for the last violations that routing leaves
# Supply straps in a channel can stop short of a hardened slice's edge by less than the layer's
# spacing for their width. The slice's abstract covers its whole area on each of its layers, so the
# router marks every such end, and no routing round can move a supply wire: the four-way top's
# detailed routing left 31 M6 spacing markers, each an M6 strap of the channel west of u_slice1
# ending 0.050 um before the slice's edge, where 0.072 um is due for a 0.288 um wide wire, with the
# 4 x 7 via array that joins it to an M7 strap right at its end. Each such end is cut back to the
# spacing, on the manufacturing grid. A via array of the grid's own whose enclosure on that layer
# reaches past the new end loses as many cut columns (or rows) on that side as it must, and keeps
# its other edge; an array that would lose all, or any other via in the stretch, stops the stage.
# Then the router checks the whole routed top again (an incremental session with no net changed)
# and writes its markers, which must be none.
# variables: those of flow/common/corners.tcl (FLOW_DB is the routed stage), RESULTS_DIR and
# REPORTS_DIR

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/mapping_engine/config.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]

# the layers on which a block instance's master has obstructions
proc obstructed_layers {inst} {
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  lsort -unique $layers
}

# the via boxes of a via array of the grid (a block via with parameters) on LAYER, as one box
proc via_box_on {box layer} {
  set found {}
  foreach via_box [$box getViaBoxes] {
    if {[[$via_box getTechLayer] getName] eq [$layer getName]} {
      set found [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
    }
  }
  return $found
}

# a block via of the same parameters with CUTS columns (horizontal wire) or rows fewer on one side;
# made once for each via and count
proc fewer_cuts {via horizontal cuts} {
  set block [ord::get_db_block]
  set name [format "%s_eco_%s%d" [$via getName] [expr {$horizontal ? "c" : "r"}] $cuts]
  set fewer [$block findVia $name]
  if {$fewer ne "NULL"} {
    return $fewer
  }
  set params [$via getViaParams]
  if {$horizontal} {
    $params setNumCutCols [expr {[$params getNumCutCols] - $cuts}]
  } else {
    $params setNumCutRows [expr {[$params getNumCutRows] - $cuts}]
  }
  set fewer [odb::dbVia_create $block $name]
  $fewer setViaParams $params
  return $fewer
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [list $inst [[$inst getBBox] getBox] [obstructed_layers $inst]]
  }
}
if {![llength $blocks]} {
  error "eco: no hardened block in the top"
}

set cuts_done {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
      set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
      set spacing [$layer getSpacing $width]
      set spacing [expr {int(ceil(double($spacing) / $grid)) * $grid}]
      foreach entry $blocks {
        lassign $entry inst bbox layers
        if {[$layer getName] ni $layers} continue
        set bx1 [$bbox xMin]; set by1 [$bbox yMin]; set bx2 [$bbox xMax]; set by2 [$bbox yMax]
        set new [list $x1 $y1 $x2 $y2]
        if {$horizontal && $y2 > $by1 && $y1 < $by2} {
          if {$x2 <= $bx1 && $bx1 - $x2 < $spacing} {
            lset new 2 [expr {$bx1 - $spacing}]
          } elseif {$x1 >= $bx2 && $x1 - $bx2 < $spacing} {
            lset new 0 [expr {$bx2 + $spacing}]
          }
        } elseif {!$horizontal && $x2 > $bx1 && $x1 < $bx2} {
          if {$y2 <= $by1 && $by1 - $y2 < $spacing} {
            lset new 3 [expr {$by1 - $spacing}]
          } elseif {$y1 >= $by2 && $y1 - $by2 < $spacing} {
            lset new 1 [expr {$by2 + $spacing}]
          }
        }
        if {$new eq [list $x1 $y1 $x2 $y2]} continue
        lassign $new nx1 ny1 nx2 ny2
        if {$nx2 - $nx1 <= 0 || $ny2 - $ny1 <= 0} {
          error "eco: cutting [$net getName] on [$layer getName] at ($x1 $y1 $x2 $y2) back from [$inst getName] leaves nothing"
        }
        # the stretch that the wire loses, and the via arrays of its net that reach into it
        set lost [expr {$nx1 > $x1 ? [list $x1 $y1 $nx1 $y2] : $nx2 < $x2 ? [list $nx2 $y1 $x2 $y2] : \
          $ny1 > $y1 ? [list $x1 $y1 $x2 $ny1] : [list $x1 $ny2 $x2 $y2]}]
        lassign $lost lx1 ly1 lx2 ly2
        set vias {}
        foreach other [concat {*}[lmap net_swire [$net getSWires] {$net_swire getWires}]] {
          if {![$other isVia]} continue
          set on_layer [via_box_on $other $layer]
          if {![llength $on_layer]} continue
          lassign $on_layer vx1 vy1 vx2 vy2
          if {!($vx2 > $lx1 && $vx1 < $lx2 && $vy2 > $ly1 && $vy1 < $ly2)} continue
          set via [$other getBlockVia]
          if {$via eq "NULL" || ![$via hasParams]} {
            error "eco: a via of [$net getName] without parameters lies in the stretch cut from ($x1 $y1 $x2 $y2) on [$layer getName]"
          }
          set params [$via getViaParams]
          if {$horizontal} {
            set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
            set count [$params getNumCutCols]
            set reach [expr {$nx2 < $x2 ? $vx2 - $nx2 : $nx1 - $vx1}]
          } else {
            set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
            set count [$params getNumCutRows]
            set reach [expr {$ny2 < $y2 ? $vy2 - $ny2 : $ny1 - $vy1}]
          }
          set cuts [expr {int(ceil(double($reach) / $pitch))}]
          if {$cuts >= $count} {
            error "eco: the via array of [$net getName] at [$other getViaXY] would lose all its cuts"
          }
          # the array keeps its far edge: its centre moves half a pitch a cut away from the block
          set shift [expr {$cuts * $pitch / 2 * (($nx2 < $x2 || $ny2 < $y2) ? -1 : 1)}]
          lassign [$other getViaXY] cx cy
          set centre [expr {$horizontal ? [list [expr {$cx + $shift}] $cy] : [list $cx [expr {$cy + $shift}]]}]
          lappend vias [list $other $via $cuts $centre]
        }
        lappend cuts_done [list $swire $box $layer $new [$box getWireShapeType] $inst $x1 $y1 $x2 $y2 $spacing $horizontal $vias]
        break
      }
    }
  }
}

# ECO_CHECK_ONLY=1 leaves every wire as routed and runs the router's check alone: the stage's bad
# input, on which it must stop with the markers that routing left
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
  set cuts_done {}
}

set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report "supply strap ends cut back from a hardened block's edge to the layer's spacing for their width"
set arrays 0
foreach cut $cuts_done {
  lassign $cut swire box layer new shape inst x1 y1 x2 y2 spacing horizontal vias
  odb::dbSBox_create $swire $layer {*}$new $shape
  odb::dbSBox_destroy $box
  puts $report [format "%s %s (%.3f %.3f %.3f %.3f) -> (%.3f %.3f %.3f %.3f), %.3f um from %s" \
    [[$swire getNet] getName] [$layer getName] \
    {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {double($v) / $dbu}}] \
    {*}[lmap v $new {expr {double($v) / $dbu}}] [expr {double($spacing) / $dbu}] [$inst getName]]
  foreach entry $vias {
    lassign $entry other via count centre
    set fewer [fewer_cuts $via $horizontal $count]
    set via_shape [$other getWireShapeType]
    set via_swire [$other getSWire]
    set old_centre [$other getViaXY]
    odb::dbSBox_destroy $other
    odb::dbSBox_create $via_swire $fewer {*}$centre $via_shape
    incr arrays
    puts $report [format "  via array %s at (%.3f %.3f) -> %s at (%.3f %.3f)" [$via getName] \
      {*}[lmap v $old_centre {expr {double($v) / $dbu}}] [$fewer getName] \
      {*}[lmap v $centre {expr {double($v) / $dbu}}]]
  }
}
puts $report "strap ends cut: [llength $cuts_done], via arrays with fewer cuts: $arrays"
close $report
puts "eco: [llength $cuts_done] supply strap ends cut back, $arrays via arrays with fewer cuts (see $::env(REPORTS_DIR)/eco.txt)"

# the router's check of the whole routed top, with no net changed
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set markers [llength [lsearch -all [split [read [set file [open $::env(REPORTS_DIR)/eco_drc.rpt]]] \n] "violation type:*"]]
close $file
puts "eco: the router's check leaves $markers markers"
if {$markers} {
  error "eco: $markers markers are left after the ECO (see $::env(REPORTS_DIR)/eco_drc.rpt)"
}

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
