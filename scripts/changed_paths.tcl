# Timing of the paths that revision B changes, in one mode at one corner, on the flat engine: the worst
# setup and hold path to the D pin of each data shift register bit whose captured value changed, and
# the worst to any D pin of the data shift register (the term's net feeds ten of them), each with its
# start point and the number of cells on it.
# variables: those of scripts/flat_design.tcl, CHANGED_BITS (bit numbers), CHANGED_REPORT (the file
# written; one line a path: mode, corner, check, endpoint, slack in ps, cells, start point)
# A pin that the timer does not reach, or a report without its lines, fails.

source [file join [file dirname [info script]] flat_design.tcl]

set lines {}
proc path_line {check label path_end} {
  set points [get_property $path_end points]
  set start [get_full_name [get_property $path_end startpoint]]
  set cells [expr {[llength $points] / 2}]
  format "%-8s %-5s %-5s %-22s %10.1f %5d  %s" $::mode $::corner $check $label [get_property $path_end slack] $cells $start
}
foreach {check delay} {setup max hold min} {
  foreach bit $::env(CHANGED_BITS) {
    set pins [get_pins -quiet "u_tap/data_shift\\\[$bit\\\]\$*/D"]
    if {[llength $pins] != 1} {
      error "changed_paths: data_shift\[$bit\]: [llength $pins] D pins found"
    }
    set ends [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $ends]} {
      error "changed_paths: no $check path to data_shift\[$bit\]/D in $mode at $corner"
    }
    lappend lines [path_line $check "data_shift\[$bit\]/D" [lindex $ends 0]]
  }
  set pins [get_pins -quiet "u_tap/data_shift*/D"]
  set ends [find_timing_paths -path_delay $delay -to $pins -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "changed_paths: no $check path to the data shift register in $mode at $corner"
  }
  lappend lines [path_line $check "data_shift (all [llength $pins])" [lindex $ends 0]]
}
set out [open $::env(CHANGED_REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
