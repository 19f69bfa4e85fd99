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
set scan_en_lines {}
if {$mode eq "shift"} {
  set se_pins [lmap pin [get_pins -hierarchical -filter {direction == input} */SE] {get_full_name $pin}]
  set gates [llength [lmap pin $se_pins {expr {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? $pin : [continue]}}]]
  if {![llength $se_pins]} {
    error "no scan enable pin found"
  }
  unset_case_analysis [get_ports scan_en]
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

# report
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of mapping_engine, mode $mode, corner $corner, times in ps"
puts $report "netlists $::env(TOP_NETLIST) and $::env(SLICE_NETLIST) ([llength $slices] instances: $slices)"
puts $report "parasitics $::env(TOP_SPEF), and $::env(SLICE_SPEF) under each slice"
puts $report "constraints $::env(FLAT_SDC) with SIGNOFF_MODE=$mode, the slice's SRAM derates added"
puts $report ""
puts $report [join $lines "\n"]
foreach line $scan_en_lines {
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
