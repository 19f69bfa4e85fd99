# Slew at every pin of the clock trees (buffers, inverters, gates, muxes and the clock pins of
# registers and macros) of both levels, on flat timing in one mode and at one corner, against the
# limit that the constraints set with set_max_transition -clock_path. Where no constraint file sets
# such a limit there is nothing to hold the trees to, and the check fails.
# The least limit found in any of the files binds every clock tree.
# variables: those of scripts/flat_design.tcl, CLOCK_SLEW_SDCS (every constraint file of the design)
# and CLOCK_SLEW_REPORT
# The report ends in a verdict line, and the exit status is 1 on a miss or an error.

set limits {}
foreach sdc $::env(CLOCK_SLEW_SDCS) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
        error "$sdc: the clock-path slew limit is no plain number: $line"
      }
      lappend limits $value
    }
  }
}

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "clock-tree slew, mode $::env(SIGNOFF_MODE), corner $::env(FLAT_CORNER), times in ps"
if {![llength $limits]} {
  puts $report "no set_max_transition -clock_path in $::env(CLOCK_SLEW_SDCS): nothing to hold the trees to"
  puts $report "clock slew $::env(SIGNOFF_MODE) $::env(FLAT_CORNER): FAIL (no limit set)"
  close $report
  exit 1
}
close $report
set limit [tcl::mathfunc::min {*}$limits]

source scripts/flat_design.tcl

# the trees, followed from each clock's source through every cell that is no register or macro, and
# into the slices through their ports
set pins {}
set queue {}
set seen_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -of_objects $source]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen_nets $name]} continue
  dict set seen_nets $name 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner eq ""} {
        error "no net inside [get_full_name $pin]"
      }
      lappend queue $inner
      continue
    }
    lappend pins $pin
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
    set cell [get_property $pin instance]
    set registers [get_pins -quiet -of_objects $cell -filter {is_register_clock == 1}]
    if {[llength $registers]} continue
    foreach output [get_pins -of_objects $cell -filter {direction == output}] {
      lappend pins $output
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend queue $next
      }
    }
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  error "no clock-tree pin found"
}

set over {}
set worst {0.0 {}}
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}

set report [open $::env(CLOCK_SLEW_REPORT) a]
puts $report "limit $limit ps, the least set_max_transition -clock_path of $::env(CLOCK_SLEW_SDCS)"
puts $report "[llength $pins] clock-tree pins on [dict size $seen_nets] nets"
puts $report [format "%s: worst slew %.1f ps at %s, %d pins over the limit" [expr {[llength $over] ? "FAIL" : "pass"}] \
  [lindex $worst 0] [lindex $worst 1] [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts $report [format "%10.1f  %s" {*}$entry]
}
puts $report "clock slew $mode $corner: [expr {[llength $over] ? "FAIL ([llength $over] pins over)" : "PASS"}]"
close $report

if {[llength $over]} {
  exit 1
}
