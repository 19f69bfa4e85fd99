# Static drop of both levels against the specification's 3% a rail, at 1.25 times the worse of the
# insert storm and scan shift. Sign-off's power and ir checks measure each level at one bench run's
# activity on the final netlist; they are run at each level for the storm (mode func) and for scan
# shift (mode shift, the bench's shift run, whose activity is the chains' own on the final
# netlist). Static drop scales with current, so each level's drop of a rail is taken at the worse
# of its two runs, the two levels' drops add, and the sum times 1.25 must stay within 3%.
# usage: tclsh scripts/ir_budget.tcl REPORT TOP_DEF SLICE_DEF TOP_STORM TOP_SHIFT SLICE_STORM SLICE_SHIFT
# Each of the last four is sign-off's report.json of one such run, and must hold the ir check of the
# DEF named for its level. The report ends in a verdict line, and the exit status is 1 on a miss or
# an error.

package require json

set limit_pct 3.0
set margin 1.25
lassign $argv report_file top_def slice_def top_storm top_shift slice_storm slice_shift
if {$slice_shift eq ""} {
  puts stderr "usage: ir_budget.tcl REPORT TOP_DEF SLICE_DEF TOP_STORM TOP_SHIFT SLICE_STORM SLICE_SHIFT"
  exit 1
}

set failures 0
set lines {}
proc check {ok text} {
  global failures lines
  lappend lines "[expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr failures
  }
}

# power and drop of each rail from one run's report, if the report holds the ir check of the DEF
proc run_drops {name json def} {
  if {![file exists $json]} {
    check 0 "$name: no sign-off report $json"
    return {}
  }
  set channel [open $json]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items] || ![dict exists $report checks power items]} {
    check 0 "$name: $json holds no power and ir check (verdict [dict get $report verdict])"
    return {}
  }
  set digest [lindex [exec sha256sum $def] 0]
  set current [expr {[dict exists $report inputs $def] && [dict get $report inputs $def] eq $digest}]
  check $current "$name: $json [expr {$current ? "is" : "is not"}] of the current $def"
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      lappend ::lines "  $name: power [dict get $item text]"
    }
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      if {![regexp {^([0-9.]+) %} [dict get $item text] -> value]} {
        error "$json: unparsed ir item: [dict get $item text]"
      }
      dict set drops $rail $value
      lappend ::lines [format "  %s: %s %.4f%% (ir check %s)" $name $rail $value [dict get $report checks ir status]]
    }
  }
  if {![dict exists $drops VDD] || ![dict exists $drops VSS]} {
    check 0 "$name: $json lacks the drop of VDD or VSS"
    return {}
  }
  return $drops
}

# each level's drop of a rail at the worse of its two runs
set worse {}
foreach {level def storm shift} [list top $top_def $top_storm $top_shift slice $slice_def $slice_storm $slice_shift] {
  set runs [dict create storm [run_drops "$level storm" $storm $def] shift [run_drops "$level shift" $shift $def]]
  foreach rail {VDD VSS} {
    set values {}
    dict for {run drops} $runs {
      if {[dict exists $drops $rail]} {
        lappend values [dict get $drops $rail]
      }
    }
    if {[llength $values] == 2} {
      dict set worse $level $rail [tcl::mathfunc::max {*}$values]
    }
  }
}

foreach rail {VDD VSS} {
  if {[dict exists $worse top $rail] && [dict exists $worse slice $rail]} {
    set sum [expr {[dict get $worse top $rail] + [dict get $worse slice $rail]}]
    set scaled [expr {$sum * $margin}]
    check [expr {$scaled <= $limit_pct}] [format "%s: (%.4f%% + %.4f%%) x %.2f = %.3f%% (at most %.1f%%)" $rail \
      [dict get $worse top $rail] [dict get $worse slice $rail] $margin $scaled $limit_pct]
  } else {
    check 0 "$rail: no sum, a run's drop is missing"
  }
}

set report [open $report_file w]
puts $report "static drop of both levels at the worse of the insert storm and scan shift"
puts $report ""
puts $report [join $lines "\n"]
puts $report ""
puts $report "ir budget: [expr {$failures ? "FAIL ($failures missed)" : "PASS"}]"
close $report
puts [join $lines "\n"]

if {$failures} {
  exit 1
}
