# Flat timing of the engine across the hierarchy, one mode and one corner a session: setup and hold of
# the whole design, and of the paths that cross a slice edge alone, since hold in scan shift across
# the partitions is the design's known test exposure. Sign-off times each level by its own views, so
# only this run sees a path whose two ends lie in different partitions with both trees in it.
# variables: those of scripts/flat_design.tcl, and FLAT_REPORT
# The report ends in a verdict line, and the exit status is 1 on any miss or error.

source scripts/flat_design.tcl

set failures 0
set lines {}
proc check {ok text} {
  global failures lines
  lappend lines "[expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr failures
  }
}
proc path_line {path_end} {
  format "%10.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# drivers without parasitics: only those of nets that reach no load (unused carry outputs) may remain
set unannotated_file [file rootname $::env(FLAT_REPORT)].unannotated
sta::redirect_file_begin $unannotated_file
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated 0
set loaded {}
set channel [open $unannotated_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
close $channel
check [expr {[llength $loaded] == 0}] \
  "$unannotated drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 4]"

# the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
check [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
check [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# paths through a slice's ports: from the top into a slice, out of a slice, or from one to another
set edge_pins [get_pins [lmap slice $slices {string cat $slice /*}]]
set edge {}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -through $edge_pins -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $delay path crosses a slice edge"
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set violators 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  dict set edge $delay [dict create count [llength $ends] worst $worst total $total violators $violators \
    lines [lmap path_end [lrange $ends 0 9] {path_line $path_end}]]
}
set name [expr {$mode eq "shift" ? "slice edges in shift (the known test exposure)" : "slice edges"}]
foreach {delay kind} {max setup min hold} {
  check [expr {[dict get $edge $delay worst] >= 0}] [format "%s on %s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
    $kind $name [dict get $edge $delay worst] [dict get $edge $delay total] [dict get $edge $delay violators] \
    [dict get $edge $delay count]]
}

# scan_en in shift
# Every sign-off mode holds scan_en constant, so its switching between the last shift and the capture
# edge is timed nowhere else. In mode shift the constant is lifted here, and the port's rise and fall
# are timed to every scan enable pin of both levels (registers' SE and clock gates' SE) at the shift
# clock, against the port's input delays of the constraints. Every pin must be reached.
#
# Exception: the two falling-edge registers of the test port. The scan protocol (Mapping engine specification, Scan protocol)
# changes scan_en only in a dead cycle, in which no clock pulses, within 5 ns of its start. A
# rising-edge register next samples its scan enable at the start of the following cycle, one period
# after the launch, which is the check that the timer makes by default. A falling-edge register
# first samples it at the middle of the following cycle, since the dead cycle has no falling edge:
# one and a half periods after the launch, not the half period of the default check. Its setup is
# therefore taken at the second falling edge (a setup multicycle of 2 on the capturing clock), and
# its hold stays at the default edge (-hold 1). The exception is named pin by pin; the script fails
# if the design has a falling-edge scan register outside the list. It rests on the protocol monitor
# of the gate-level scan test, which fails a run whose scan_en changes outside a dead cycle's first
# 5 ns (tests, Gate-level checks).
set scan_en_lines {}
if {$mode eq "shift"} {
  set se_pins [lmap pin [get_pins -hierarchical -filter {direction == input} */SE] {get_full_name $pin}]
  set gates [llength [lmap pin $se_pins {expr {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? $pin : [continue]}}]]
  if {![llength $se_pins]} {
    error "no scan enable pin found"
  }
  set falling_named {u_tap/tdo$_DFF_N_/SE u_tap/tdo_en$_DFF_N_/SE}
  if {[info exists ::env(FLAT_FALLING_SE)]} {
    # a bad input of measure-fails names another list
    set falling_named $::env(FLAT_FALLING_SE)
  }
  # the kit's falling-edge scan register is SDFL
  set falling_found [lsort [lmap pin $se_pins {
    expr {[string match SDFL* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? $pin : [continue]}
  }]]
  check [expr {$falling_found eq [lsort $falling_named]}] \
    "falling-edge scan registers: [llength $falling_found] found ($falling_found), the exception names [llength $falling_named] ($falling_named)"
  unset_case_analysis [get_ports scan_en]
  set falling_pins [get_pins -quiet $falling_named]
  if {[llength $falling_pins] != [llength $falling_named]} {
    error "the scan_en exception names pins that the design does not have: $falling_named"
  }
  set_multicycle_path -setup 2 -end -from [get_ports scan_en] -to $falling_pins
  set_multicycle_path -hold 1 -end -from [get_ports scan_en] -to $falling_pins
  foreach {delay kind} {max setup min hold} {
    foreach transition {rise fall} {
      foreach pin $falling_named {
        set path_end [find_timing_paths -path_delay $delay -${transition}_from [get_ports scan_en] -to [get_pins $pin]]
        if {![llength $path_end]} {
          check 0 "scan_en $transition $kind to $pin: no path"
          continue
        }
        check [expr {[get_property $path_end slack] >= 0}] [format \
          "scan_en %s %s to the falling-edge register pin %s under the protocol's exception: slack %.1f ps (required %.1f, arrival %.1f)" \
          $transition $kind $pin [get_property $path_end slack] [get_property $path_end required] [get_property $path_end arrival]]
      }
    }
  }
  foreach {delay kind} {max setup min hold} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -path_delay $delay -${transition}_from [get_ports scan_en] -to [get_pins $se_pins] \
        -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set reached [dict create]
      set failing {}
      foreach path_end $ends {
        dict set reached [get_full_name [get_property $path_end endpoint]] 1
        if {[get_property $path_end slack] < 0} {
          lappend failing [format "%.1f %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      set missing [lmap pin $se_pins {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
      if {![llength $ends]} {
        check 0 "scan_en $transition $kind: no path to a scan enable pin"
        continue
      }
      set worst [lindex $ends 0]
      check [expr {[get_property $worst slack] >= 0 && ![llength $missing]}] [format \
        "scan_en %s %s at the shift clock: WNS %.1f ps at %s, %d failing, %d of %d scan enable pins reached%s" \
        $transition $kind [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [llength $failing] [dict size $reached] \
        [llength $se_pins] [expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]]
      foreach line [lrange $failing 0 19] {
        lappend scan_en_lines "  scan_en $transition $kind failing: $line"
      }
    }
  }
  lappend scan_en_lines "scan enable pins timed from scan_en: [llength $se_pins], of them [expr {[llength $se_pins] - $gates}] on registers and $gates on clock gates"
  set_case_analysis 1 [get_ports scan_en]
}

# capture
# The scan protocol pulses one clock domain a capture cycle (Mapping engine specification, Scan protocol), which the
# constraints of mode capture state as logically exclusive clocks. Setup and hold are judged for each
# domain pulsed alone: every path that ends at a register or port of that clock. Then, for the record
# only and without a verdict, the group is lifted and the hold paths between domains are counted, as
# they would be timed with all three clocks pulsed together on the tester's edge.
set capture_lines {}
if {$mode eq "capture"} {
  foreach clock {clk ring_clk tck} {
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]
      if {![llength $ends]} {
        check 0 "capture, $clock pulsed alone, $kind: no path"
        continue
      }
      set failing [llength [lmap path_end $ends {expr {[get_property $path_end slack] < 0 ? 1 : [continue]}}]]
      check [expr {[get_property [lindex $ends 0] slack] >= 0}] [format \
        "capture, %s pulsed alone, %s: WNS %.1f ps at %s, %d of %d endpoints failing" $clock $kind \
        [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]] $failing [llength $ends]]
    }
  }
  unset_clock_groups -logically_exclusive -name capture_one_domain
  set between 0
  set between_failing 0
  set between_worst {}
  foreach launch {clk ring_clk tck} {
    foreach capture {clk ring_clk tck} {
      if {$launch eq $capture} {
        continue
      }
      set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]
      set failing [llength [lmap path_end $ends {expr {[get_property $path_end slack] < 0 ? 1 : [continue]}}]]
      incr between [llength $ends]
      incr between_failing $failing
      if {[llength $ends]} {
        set slack [get_property [lindex $ends 0] slack]
        if {$between_worst eq "" || $slack < $between_worst} {
          set between_worst $slack
        }
        lappend capture_lines [format "  record only: %s to %s pulsed together, hold: %d endpoints, %d failing, worst %.1f ps at %s" \
          $launch $capture [llength $ends] $failing $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
      } else {
        lappend capture_lines "  record only: $launch to $capture pulsed together, hold: no path"
      }
    }
  }
  set capture_lines [linsert $capture_lines 0 [format \
    "record only (no verdict): all three clocks pulsed together, hold between domains: %d endpoints, %d failing, worst %s ps" \
    $between $between_failing [expr {$between_worst eq "" ? "none" : [format %.1f $between_worst]}]]]
  set_clock_groups -name capture_one_domain -logically_exclusive \
    -group [get_clocks clk] -group [get_clocks ring_clk] -group [get_clocks tck]
}

# report
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of mapping_engine, mode $mode, corner $corner, times in ps"
puts $report "netlists $::env(TOP_NETLIST) and $::env(SLICE_NETLIST) ([llength $slices] instances: $slices)"
puts $report "parasitics $::env(TOP_SPEF), and $::env(SLICE_SPEF) under each slice"
puts $report "constraints $::env(FLAT_SDC) with SIGNOFF_MODE=$mode, the slice's SRAM derates added"
puts $report ""
puts $report [join $lines "\n"]
foreach line [concat $scan_en_lines $capture_lines] {
  puts $report $line
}
foreach {delay kind count} {max setup 10 min hold 10} {
  puts $report "\nworst $kind paths"
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    puts $report [path_line $path_end]
  }
  puts $report "\nworst $kind paths across a slice edge"
  foreach line [lrange [dict get $edge $delay lines] 0 $count-1] {
    puts $report $line
  }
}
puts $report ""
puts $report "flat timing $mode $corner: [expr {$failures ? "FAIL ($failures missed)" : "PASS"}]"
close $report

if {$failures} {
  exit 1
}
