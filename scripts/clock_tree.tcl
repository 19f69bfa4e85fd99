# Insertion delay and skew of the core clock across the hierarchy, on flat timing, at every register
# and macro clock pin of both levels (the slices' registers and SRAMs included). Arrivals are
# propagated with the derates that the constraints set. The insertion delay is the latest late
# arrival of a clk edge at such a pin. The skew is the spread of the pins' latencies, each taken as
# sign-off's port-skew check takes a register's latency: midway between its early and its late
# arrival. The spread from the earliest early arrival to the latest late one is reported beside it
# and not judged: it applies the derates in opposite directions to the two ends of the common
# trunk, with no common-path removal, and a single slice register's early and late arrivals lie
# 66 ps apart at the slow corner (run R10). Rising and falling edges are judged apart, each against its own source edge.
# variables: those of scripts/flat_design.tcl, and CLOCK_REPORT
# The report ends in a verdict line, and the exit status is 1 on any miss or error.

source scripts/flat_design.tcl

set insertion_limit 600.0
set skew_limit 100.0
set clock [get_clocks clk]
set half_period [expr {[get_property $clock period] / 2.0}]

# the pins, grouped by where they lie and what they clock
set pins [all_registers -clock clk -clock_pins]
# a register file's second clock pin is no register clock pin to the timer, so every clock pin of a
# macro that clk reaches is added
foreach macro [get_cells -hier -filter {ref_name =~ fake*}] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend pins $pin
    }
  }
}
set pins [lsort -unique $pins]
set groups {}
foreach pin $pins {
  set name [get_full_name $pin]
  set level [expr {[regexp {^u_slice[0-3]/} $name] ? "slice" : "top"}]
  set kind [expr {[string match fake* [get_property [get_property $pin instance] ref_name]] ? "macro" : "register"}]
  dict lappend groups "$level $kind" $pin
}
if {[dict size $groups] == 0} {
  error "no clock pin of clk found"
}

# earliest and latest latency of each edge over a set of pins, with the pins that hold them, by the
# midway latency and by the early and late arrivals
proc spread {pins edge offset} {
  set earliest {1e30 {}}
  set latest {-1e30 {}}
  set early_most {1e30 {}}
  set late_most {-1e30 {}}
  foreach pin $pins {
    set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
    set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    set middle [expr {($early + $late) / 2}]
    if {$middle < [lindex $earliest 0]} {
      set earliest [list $middle [get_full_name $pin]]
    }
    if {$middle > [lindex $latest 0]} {
      set latest [list $middle [get_full_name $pin]]
    }
    if {$early < [lindex $early_most 0]} {
      set early_most [list $early [get_full_name $pin]]
    }
    if {$late > [lindex $late_most 0]} {
      set late_most [list $late [get_full_name $pin]]
    }
  }
  list $earliest $latest $early_most $late_most
}

set failures 0
set lines {}
foreach {edge offset} [list rise 0.0 fall $half_period] {
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set all [concat $all [dict get $groups $group]]
    lassign [spread [dict get $groups $group] $edge $offset] earliest latest early_most late_most
    lappend lines [format "  %-5s %-15s %6d pins  latency %6.1f to %6.1f  early %6.1f  late %6.1f" $edge $group \
      [llength [dict get $groups $group]] [lindex $earliest 0] [lindex $latest 0] [lindex $early_most 0] [lindex $late_most 0]]
  }
  lassign [spread $all $edge $offset] earliest latest early_most late_most
  set insertion [lindex $late_most 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set ok [expr {$value <= $limit}]
    if {!$ok} {
      incr failures
    }
    lappend lines [format "%s: %s %s %.1f ps (at most %.0f)" [expr {$ok ? "pass" : "FAIL"}] $edge $figure $value $limit]
  }
  lappend lines "  $edge earliest latency at [lindex $earliest 1]"
  lappend lines "  $edge latest latency at [lindex $latest 1]"
  lappend lines [format "  %s earliest early arrival to latest late arrival, not judged: %.1f ps (%s to %s)" $edge \
    [expr {[lindex $late_most 0] - [lindex $early_most 0]}] [lindex $early_most 1] [lindex $late_most 1]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clk insertion delay and skew across the hierarchy, mode $mode, corner $corner, times in ps"
puts $report "flat timing of $::env(TOP_NETLIST) with $::env(SLICE_NETLIST) under $slices, parasitics of both levels"
puts $report "insertion is the latest late arrival; skew is the spread of the latencies, each midway between the early and the late arrival"
puts $report ""
puts $report [join $lines "\n"]
puts $report "\nthe timer's own summary, over the same pins"
close $report
sta::redirect_file_append_begin $::env(CLOCK_REPORT)
report_clock_latency -clock clk -digits 1
sta::redirect_file_end
set report [open $::env(CLOCK_REPORT) a]
puts $report "clock tree $mode $corner: [expr {$failures ? "FAIL ($failures missed)" : "PASS"}]"
close $report

if {$failures} {
  exit 1
}
