# procedures of the top's clock trunk, shared by the stages from the clock tree on

source [file join [file dirname [info script]] .. common spares.tcl]

proc um {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer of the trunk, placed with its lower left corner at the row site nearest a point in um
proc trunk_buffer {name cell x y} {
  lassign [snap_to_rows $x $y] x y
  place_inst -name $name -cell $cell -location [list $x $y] -status PLACED
  return [[ord::get_db_block] findInst $name]
}

# a net of the clock network; its type has estimates price it as a clock wire on the clock layers
# Nets take the suffix _net: a net and an instance of one name make a netlist that Verilog readers refuse.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc join_buffer {inst input_net output_net} {
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
}

# a hardened block's own insertion delay from a clock pin to its registers, as its Liberty view gives
# it for a rising edge of the given slew: min_clock_tree_path and max_clock_tree_path, in the view's
# time unit, interpolated in their tables
proc view_insertion {liberty pin_name slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp -indices [string map [list PIN $pin_name] {pin *\("?PIN"?\)}] $text range]} {
    error "$liberty has no pin $pin_name"
  }
  set pin_text [string range $text [lindex $range 1] end]
  if {[regexp -indices {\n    pin} $pin_text next]} {
    set pin_text [string range $pin_text 0 [lindex $next 0]]
  }
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $pin_text -> template values]} {
      error "$liberty gives no rising $type at $pin_name"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend insertion [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$liberty has no table $template"
    }
    set index [split $index ,]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 2} {incr i} {
      if {$slew < [lindex $index [expr {$i + 1}]]} {
        set at $i
        break
      }
    }
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    lappend insertion [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $insertion
}

# clock pins of the top's own registers on a clock: flops and latches, not clock gates, register
# files, slices or spare registers
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|DLL|DHL)} $cell] && ![string match "$::spare_prefix*" [get_full_name $inst]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# late rising arrival of the clock at a pin at one corner, in the timer's unit
proc pin_latency {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clock arrival at $pin: $text"
  }
  return $arrival
}

# mean, least and greatest clock arrival over pins at one corner
proc latency_spread {pins corner} {
  set arrivals [lmap pin $pins {pin_latency $pin $corner}]
  set sorted [lsort -real $arrivals]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]
}

proc slice_clock_pins {} {
  lsort -dictionary [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == mapping_slice"] -filter "name == clk"] {get_full_name $pin}]
}

# the trunk's buffers and wire, and at each corner loaded the latencies at the slices' pins, at
# their registers by the slices' views and at the top's registers
proc write_trunk_report {file_name corners views} {
  set report [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(trunk|registers)} [$inst getName]]} {
      puts $report [format "%-30s %-22s at %7.2f %7.2f um" [$inst getName] [[$inst getMaster] getName] {*}[inst_point $inst]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trunk* [$net getName]] && [$net getWire] ne "NULL"} {
      puts $report [format "%-30s %8.1f um of routed wire" [$net getName] [um [[$net getWire] getLength]]]
    }
  }
  foreach corner $corners {
    puts $report "\n$corner corner"
    foreach pin [slice_clock_pins] {
      set latency [pin_latency $pin $corner]
      set slew [get_property [get_pins $pin] slew_max_rise]
      lassign [view_insertion [dict get $views $corner] clk $slew] least greatest
      puts $report [format "%-16s pin %6.1f ps at a slew of %4.1f ps, its registers %6.1f to %6.1f ps by its view" \
        $pin $latency $slew [expr {$latency + $least}] [expr {$latency + $greatest}]]
    }
    foreach clock {clk ring_clk tck} {
      lassign [latency_spread [top_register_clock_pins $clock] $corner] mean least greatest
      puts $report [format "top registers on %-8s mean %7.1f ps, least %7.1f ps, greatest %7.1f ps" $clock $mean $least $greatest]
    }
  }
  close $report
}

# nets of a tree one level above the nets that drive registers, or above those again
proc tree_level_nets {root levels} {
  set nets [lmap {net sinks} [ungated_tree_nets $root] {expr {$sinks ? $net : [continue]}}]
  for {set level 0} {$level < $levels} {incr level} {
    set above {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
          set input [[[$driver getInst] findITerm A] getNet]
          if {$input ni $above} {
            lappend above $input
          }
        }
      }
    }
    set nets $above
  }
  return $nets
}

# the net with a pin nearest a point in database units
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [iterm_center $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# A tree net that takes register files gets a driver as strong as their buffers. The builder sized
# its buffer for the registers' branch alone, and a BUFx2 left driving three register files' buffers
# over 107 um gave their inputs 144 ps of slew at the slow corner, over the clock-path limit, and the
# registers' branch a late clock. Returns the instance and its old cell, or nothing.
proc strengthen_driver {net cell} {
  regexp {^BUFx([0-9]+)} $cell -> strength
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)} $master -> drive] && $drive < $strength} {
      replace_cell [$inst getName] $cell
      return [list [$inst getName] $master]
    }
  }
  return ""
}

# Each register file gets a buffer of its own beside its two clock pins, since a leaf net could not
# take their 50 fF besides 32 registers. The buffer hangs from the nearest net one level above the
# registers' leaves or two levels above, whichever brings the macro's clock nearer the registers'
# mean at the slow corner; the nearest nets of the tree may lie 40 um away, so one level more or less
# can make up for the wire. The choice is made twice over, so that each sees the others' loads.
proc hang_register_files {macros root cell} {
  set levels [list [tree_level_nets $root 1] [tree_level_nets $root 2]]
  lassign [latency_spread [top_register_clock_pins clk] slow] target
  set inputs [dict create]
  foreach macro $macros {
    set pins [list [$macro findITerm wclk] [$macro findITerm rclk]]
    lassign [iterm_center [lindex $pins 0]] x y
    set name clock_[string map {/ _} [$macro getName]]
    set net [clock_net $name]
    set buffer [trunk_buffer $name $cell [expr {[um $x] - 3.0}] [um $y]]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    [$buffer findITerm A] connect [nearest_net [lindex $levels 0] $x $y]
    dict set inputs $macro [list [$buffer findITerm A] [lmap nets $levels {nearest_net $nets $x $y}]]
  }
  foreach round {1 2} {
    dict for {macro choice} $inputs {
      lassign $choice input sources
      set best ""
      foreach source $sources {
        $input disconnect
        $input connect $source
        set undo [strengthen_driver $source $cell]
        estimate_parasitics -placement
        set gap [expr {[pin_latency [$macro getName]/rclk slow] - $target}]
        if {$undo ne ""} {
          replace_cell {*}$undo
        }
        if {$best eq "" || abs($gap) < abs($best_gap)} {
          set best $source
          set best_gap $gap
        }
      }
      $input disconnect
      $input connect $best
    }
  }
  dict for {macro choice} $inputs {
    strengthen_driver [[lindex $choice 0] getNet] $cell
  }
  estimate_parasitics -placement
  foreach macro $macros {
    puts [format "clock: %s from %s, %+.1f ps from the registers' mean" [$macro getName] \
      [[[lindex [dict get $inputs $macro] 0] getNet] getName] [expr {[pin_latency [$macro getName]/rclk slow] - $target}]]
  }
}

# the latency at which the top's registers meet the slices' at the slow corner: the mean latency of
# the slices' pins plus the middle of the slices' own insertion at the slew there
proc register_branch_target {slow_view} {
  set pins [slice_clock_pins]
  lassign [latency_spread $pins slow] pin_latency
  set insertion [view_insertion $slow_view clk [get_property [get_pins [lindex $pins 0]] slew_max_rise]]
  expr {$pin_latency + [tcl::mathop::+ {*}$insertion] / 2}
}

# the pad buffers of the register branch, from its root buffer down to its tree
proc register_pads {root} {
  set pads {}
  set net [[$root findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match *clock_registers_pad* [[[lindex $loads 0] getInst] getName]]} {
      return $pads
    }
    set pad [[lindex $loads 0] getInst]
    lappend pads $pad
    set net [[$pad findITerm Y] getNet]
  }
}

# Pad buffers go in between the register branch's root and its tree, or come out again, one at a
# time, until the mean latency of the top's registers at the slow corner is within half a pad of
# the target. Parasitics are estimated as the option to estimate_parasitics gives, or on a routed
# design kept as extracted, the new nets between pads having next to no wire. The pads stand in
# a row west of the root, keep their sites and are left alone by later repairs.
proc pad_register_branch {root target cell estimate} {
  set registers [top_register_clock_pins clk]
  lassign [latency_spread $registers slow] latency
  set step 20.0
  set changes 0
  while {abs($target - $latency) > $step / 2} {
    set pads [register_pads $root]
    if {$latency < $target} {
      set last [expr {[llength $pads] ? [lindex $pads end] : $root}]
      set net [[$last findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }]
      lassign [inst_point $last] x y
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list [expr {$x - 1.5}] $y] \
        -buffer_name clock_registers_pad -net_name clock_registers_pad_net]
      [[[[ord::get_db_block] findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
    } elseif {[llength $pads]} {
      set pad [lindex $pads end]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      $pad setDoNotTouch 0
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
    } else {
      break
    }
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    set previous $latency
    lassign [latency_spread $registers slow] latency
    set step [expr {max(abs($latency - $previous), 1.0)}]
    if {[incr changes] > 16} {
      error "the register branch does not settle at [format %.1f $target] ps"
    }
  }
  set pads [register_pads $root]
  detailed_placement
  foreach pad $pads {
    $pad setPlacementStatus LOCKED
  }
  if {[llength $pads]} {
    set_dont_touch [lmap pad $pads {$pad getName}]
  }
  puts [format "register branch: %d pads, registers at %.1f ps against %.1f ps" [llength $pads] $latency $target]
  return $pads
}

# The register files' clocks, hung from the tree by the placement's estimates, came 60 ps ahead of
# the top's registers on the routed top (run R09: 346 ps against a mean of 430 at the slow corner),
# which set the earliest arrival across the hierarchy. On the global routes and again on the
# extracted wires, each register file whose clock is early by more than half a pad gets pad buffers
# ahead of its own clock buffer, one at a time, until it is within half a pad of the top's
# registers' mean. The pads keep their sites and are left alone by later repairs. A register file
# that comes late is reported and left as it is.
proc pad_register_files {cell estimate} {
  set block [ord::get_db_block]
  lassign [latency_spread [top_register_clock_pins clk] slow] target
  set all_pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set name [$inst getName]
    set buffer [$block findInst clock_[string map {/ _} $name]]
    if {$buffer eq "NULL"} {
      error "register file $name has no clock buffer of its own"
    }
    set latency [pin_latency $name/rclk slow]
    set step 20.0
    set pads 0
    while {$target - $latency > $step / 2} {
      lassign [inst_point $buffer] x y
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$x - 1.5 * ($pads + 1)}] $y] \
        -buffer_name clock_register_file_pad -net_name clock_register_file_pad_net]
      set pad [$block findInst [get_full_name $pad]]
      [[$pad findITerm Y] getNet] setSigType CLOCK
      lappend all_pads $pad
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
      set previous $latency
      set latency [pin_latency $name/rclk slow]
      set step [expr {max($latency - $previous, 1.0)}]
      if {[incr pads] > 8} {
        error "the clock of $name does not reach [format %.1f $target] ps"
      }
    }
    puts [format "register file %s: %d pads, clock at %.1f ps against %.1f ps" $name $pads $latency $target]
  }
  if {[llength $all_pads]} {
    detailed_placement
    foreach pad $all_pads {
      $pad setPlacementStatus LOCKED
    }
    set_dont_touch [lmap pad $all_pads {$pad getName}]
  }
  return $all_pads
}

# Flat timing of both levels takes the ports' budgets from the mean clock arrival over the slices'
# registers as well as the top's, and at the fast corner the slices' registers come later than the
# top's, so an output's hold requirement there is later than in the top's own timing: on the routed
# top of run R10, m_log_tdata[24] had +39.2 ps of hold in the top's own fast-corner timing and
# -6.9 ps in flat timing, a gap of 46 ps. The flow's hold repair therefore gets the outputs'
# minimum delays 50 ps further down; sign-off and the flow's final reports read the constraints as
# written. The scan outputs join them: in run R18 scan_out[30] had -1.5 ps of hold in flat timing
# of mode shift at the fast corner.
proc tighten_output_hold {margin} {
  set core [at_mean_arrival clk]
  set_output_delay {*}$core -min [expr {-$margin}] \
    [get_ports {s_desc_tready m_desc_tdata[*] m_desc_tuser[*] m_desc_tvalid m_log_tdata[*] m_log_tvalid scan_out[*]}]
}
