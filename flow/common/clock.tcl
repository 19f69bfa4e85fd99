# macros on the register tree
# The tree builder gives macros a tree of their own, balanced apart from the registers', so their
# clock pins leave the net while the tree is built and are then hung on the part of the registers'
# tree that no clock gate lies ahead of.

# disconnects the clock pin of every block instance from its net; returns the pins as {iterm net} pairs
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend detached [list $iterm $net]
  }
  return $detached
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# nets of a clock's tree, reached from the root through buffers and inverters alone, as a dict from
# each net to the number of register clock pins that it drives
proc ungated_tree_nets {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_clock_sink $iterm]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set nets $net $sinks
  }
  return $nets
}

# the drivers' input nets of the given nets
proc parent_nets {nets} {
  set parents {}
  foreach net $nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [lsearch -exact $parents [$input getNet]] < 0} {
          lappend parents [$input getNet]
        }
      }
    }
  }
  return $parents
}

# the net whose driver stands nearest a point, preferring nets not yet taken
proc nearest_net {nets taken x y} {
  set free [lmap net $nets {expr {[lsearch -exact $taken $net] < 0 ? $net : [continue]}}]
  if {[llength $free]} {
    set nets $free
  }
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [iterm_center $iterm] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# the x in dbu of the supply strap on a layer nearest a point that stands over a row, or the point's
# own x where none does; a cell right under a strap draws its current through the strap's via stack
# and not along the resistive rails of its row
proc strap_x {layer x y} {
  set block [ord::get_db_block]
  set best $x
  set best_distance ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDX] >= [$box getDY] || $y < [$box yMin] || $y > [$box yMax]} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set over_row 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] <= $center && $center <= [$row_box xMax] && [$row_box yMin] <= $y && $y <= [$row_box yMax]} {
          set over_row 1
          break
        }
      }
      if {!$over_row} continue
      if {$best_distance eq "" || abs($center - $x) < $best_distance} {
        set best $center
        set best_distance [expr {abs($center - $x)}]
      }
    }
  }
  return $best
}

# a buffer that stands in or at the edge of a region joins its group, so that legalisation keeps it
# where it was put
proc join_region {buffer reach} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach && [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# The detached pins are split by place into groups of at most the fan-out. Each pin gets a buffer
# beside it, and each group a buffer at its centre that drives these, fed from the nearest net two
# levels above the registers' leaf nets. A macro thus sees two stages behind that net, as a register
# does, and no net of the tree carries more than one long branch. Every buffer stands under the
# nearest supply strap of the given layer, since each drives a macro's clock pin in every cycle.
# Repair leaves these buffers as they are. max_feed is in um.
proc hang_macro_clocks {detached cell fanout strap_layer max_feed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set root [lindex $detached 0 1]
  set leaves [dict keys [dict filter [ungated_tree_nets $root] script {net sinks} {expr {$sinks > 0}}]]
  set sources [parent_nets [parent_nets $leaves]]
  if {![llength $sources]} {
    error "the tree of [$root getName] has no net two levels above its leaves"
  }

  set pins {}
  foreach pair $detached {
    set iterm [lindex $pair 0]
    lassign [iterm_center $iterm] x y
    lappend pins [list $iterm $x $y]
  }
  set taken {}
  set index 0
  foreach group [split_by_place $pins $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    set source [nearest_net $sources $taken $x $y]
    lappend taken $source
    # a group further than max_feed from its source net's driver gets its buffer halfway along: the
    # whole run as one wire took the source net's slew to 140 ps at the slow corner, over the
    # clock-path limit, and two runs of half the length each take about a quarter of that wire slew
    foreach driver [$source getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [iterm_center $driver] source_x source_y
      if {abs($source_x - $x) + abs($source_y - $y) > $max_feed * $dbu} {
        set x [expr {($source_x + $x) / 2}]
        set y [expr {($source_y + $y) / 2}]
      }
    }
    set load_pins {}
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm connect $source
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set name "macro_clock_$index"
    set x [strap_x $strap_layer $x $y]
    set trunk [insert_buffer -buffer_cell $cell -net [$source getName] -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
    join_region $trunk $reach
    set_dont_touch $trunk
    puts [format "clock: %d macros from %s through %s at %.1f %.1f um" [llength $group] [$source getName] \
      [get_full_name $trunk] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach pin $group load_pin $load_pins {
      lassign $pin iterm x y
      set x [strap_x $strap_layer $x $y]
      set name "macro_clock_${index}_leaf"
      set leaf [insert_buffer -buffer_cell $cell -load_pins $load_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
      join_region $leaf $reach
      set_dont_touch $leaf
    }
    incr index
  }
}

# Clock gates that drive far get a stronger cell. The RTL's gates are ICGx1, and the tree builder
# may put a gated tree's first buffer well away from its gate: in the six-way's top (run R27) one
# ICGx1 drove its tree's BUFx12f root over 25.6 um, and that net's 95.4 ps was the design's worst
# clock-path slew at the slow corner (limit 100 ps); an ICGx2 there read 51.3 ps in a what-if on the
# same parasitics. Every gate whose output reaches a load further than REACH um away (Manhattan,
# pin to pin) is swapped for CELL, which has the same pins, and the placement is legalized again.
# Returns the number of gates swapped.
proc size_far_clock_gates {reach cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICGx1_* $master]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [iterm_center $output] x0 y0
    set far 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [iterm_center $iterm] x y
      set far [expr {max($far, double(abs($x - $x0) + abs($y - $y0)) / $dbu)}]
    }
    if {$far > $reach} {
      lappend swapped [format "%s %s %.1f um" [$inst getName] $master $far]
      replace_cell [$inst getName] $cell
    }
  }
  foreach line $swapped {
    puts "clock gate driving far, now $cell: $line"
  }
  puts "clock gates driving further than $reach um: [llength $swapped], swapped for $cell"
  if {[llength $swapped]} {
    detailed_placement
  }
  return [llength $swapped]
}
