# Outline and utilization of one level, from its database. The slice is judged at its floorplan: core
# height over width 1.4 and 53% starting utilization (cells, taps and macros over the core, spare cells
# left out and their share reported on a line of its own). The top is
# judged on its final database: die width over height about 2, the four slices in one row flush with
# the core's north edge, and channels between neighbouring slices of at most 10 um.
# variables: OUTLINE_LEVEL (slice or top), OUTLINE_DB, OUTLINE_REPORT
# The report ends in a verdict line, and the exit status is 1 on a miss or an error.

source flow/common/spares.tcl
set level $::env(OUTLINE_LEVEL)
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
set lines {}
proc check {ok text} {
  global failures lines
  lappend lines "[expr {$ok ? {pass} : {FAIL}}]: $text"
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

lappend lines [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
check [expr {[$core dx] > 0 && [$core dy] > 0}] "the database has a core area"

if {$level eq "slice"} {
  # rows snap to whole sites and rows, which moves the shape by well under 1%
  set aspect [expr {double([$core dy]) / [$core dx]}]
  check [expr {abs($aspect - 1.4) <= 0.014}] [format "core height over width %.4f (1.4 within 1%%), die %.4f" \
    $aspect [expr {double([$die dy]) / [$die dx]}]]

  set cells 0
  set area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $size}]
      incr spares
      continue
    }
    set area [expr {$area + $size}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      incr cells
    }
  }
  check [expr {$cells > 0 && $macro_area > 0}] "$cells standard cells and [format %.1f [expr {$macro_area / $dbu / $dbu}]] um2 of macros"
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  check [expr {abs($utilization - 53.0) <= 0.5}] [format "starting utilization %.2f%% (53%% within half a point)" $utilization]
  lappend lines [format "note: %d spare cells, %.1f um2, %.2f%% of the core, left out of the utilization" \
    $spares [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / (double([$core dx]) * [$core dy])}]]
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check [expr {abs($aspect - 2.0) <= 0.02}] [format "die width over height %.4f (about 2, within 1%%)" $aspect]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mapping_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  check [expr {[llength $slices] == 4}] "[llength $slices] slices placed"
  set previous ""
  foreach entry [lsort -integer -index 0 $slices] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set gap_north [um [expr {[$core yMax] - [$box yMax]}]]
    check [expr {abs($gap_north) < 0.01}] [format "%s at (%.3f, %.3f) to (%.3f, %.3f), %.3f um below the core's north edge" \
      [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $gap_north]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      check [expr {$channel > 0 && $channel <= 10.0}] [format "channel %s to %s %.3f um (at most 10)" \
        [$previous getName] [$inst getName] $channel]
    }
    set previous $inst
  }
  set west [um [expr {[lindex [lsort -integer -index 0 $slices] 0 0] - [$core xMin]}]]
  lappend lines [format "note: the row starts %.3f um from the core's west edge" $west]
}

set report [open $::env(OUTLINE_REPORT) w]
puts $report "outline of the $level, from $::env(OUTLINE_DB)"
puts $report ""
puts $report [join $lines "\n"]
puts $report ""
puts $report "outline $level: [expr {$failures ? "FAIL ($failures missed)" : "PASS"}]"
close $report
puts [join $lines "\n"]

if {$failures} {
  exit 1
}
