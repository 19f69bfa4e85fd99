# The busy pair check across streams (tests/pair_stream.mk): reads one log a seed of the top bench's
# pair stream run (+test=pair_stream) for each product, writes a table, and fails if any stream loses a
# cycle or if any log cannot be read.
# usage: pair_stream_table.tcl TABLE SEEDS PRODUCT:FOLDER ...
lassign $argv table seeds
set cases [lrange $argv 2 end]
if {$table eq "" || ![llength $seeds] || ![llength $cases]} {
  puts "ERROR: usage: pair_stream_table.tcl TABLE SEEDS PRODUCT:FOLDER ..."
  exit 1
}
array set ways_of {w6 6 w4 4}
set CYCLES 20000

set errors 0
proc refuse {text} {
  global errors
  puts "ERROR: $text"
  incr errors
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# one value of the log, from its only line that matches
proc log_value {text path pattern label} {
  set found [regexp -all -line -- $pattern $text]
  if {$found != 1} {
    refuse "$path: [expr {$found ? "$found lines" : "no line"}] $label"
    return ""
  }
  regexp -line -- $pattern $text -> value
  return $value
}

# one run: {slice permille single lost_cycles}, or an empty list when it cannot be read
proc read_run {folder seed ways} {
  global CYCLES
  set log $folder/seed_$seed.log
  if {![file exists $log]} {
    refuse "$log is missing"
    return {}
  }
  set text [read_file $log]
  set before $::errors

  if {![regexp -line {^run pair_stream, clk period [0-9.]+ ns, WAYS ([0-9]+), fill cap [0-9]+$} $text -> run_ways]} {
    refuse "$log: no line 'run pair_stream, ... WAYS ...'"
  } elseif {$run_ways != $ways} {
    refuse "$log: the bench ran WAYS $run_ways, not $ways"
  }
  set pattern {^pair stream: seed (-?[0-9]+), WAYS ([0-9]+), slice ([0-3]), permille ([0-9]+), single ([01])$}
  set slice ""
  if {[regexp -all -line $pattern $text] != 1} {
    refuse "$log: no single line 'pair stream: seed ..., WAYS ..., slice ..., permille ..., single ...'"
  } else {
    regexp -line $pattern $text -> run_seed stream_ways slice permille single
    if {$run_seed != $seed || $stream_ways != $ways} {
      refuse "$log: the stream is seed $run_seed at WAYS $stream_ways, not seed $seed at WAYS $ways"
    }
    if {$permille < 50 || $permille > 200} {
      refuse "$log: a share of $permille per 1,000 random descriptors, outside 50 to 200"
    }
  }
  set window {^ *(busy pair|busy address) in slice ([0-3]) among ([0-9.]+)% random descriptors: ([0-9]+) descriptors in ([0-9]+) cycles from cycle ([0-9]+), slices at}
  if {[regexp -all -line $window $text] != 1} {
    refuse "$log: no single window line '... descriptors in ... cycles from cycle ...'"
  } else {
    regexp -line $window $text -> kind window_slice share window_accepted window_cycles first
  }
  set cycles [log_value $text $log {^FIGURE pair_stream_cycles ([0-9]+)$} "FIGURE pair_stream_cycles"]
  set accepted [log_value $text $log {^FIGURE pair_stream_accepted ([0-9]+)$} "FIGURE pair_stream_accepted"]
  set lost [log_value $text $log {^FIGURE pair_stream_lost ([0-9]+)$} "FIGURE pair_stream_lost"]
  set status [log_value $text $log {^exit status ([0-9]+)$} "exit status"]
  if {$status ne "" && $status != 0} {
    refuse "$log: the bench exited with status $status"
  }
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text] || [regexp -line {^ERROR } $text]
      || [regexp -line {^%Error} $text]} {
    refuse "$log: the bench did not pass"
  } elseif {![regexp {\nBENCH PASS\n(- [^\n]*\n)*exit status 0\n?$} $text]} {
    refuse "$log: BENCH PASS is not the bench's last line"
  }
  if {$::errors > $before} {
    return {}
  }

  # the counts must agree with each other, with the window line and with the listed cycles
  if {$cycles != $CYCLES || $window_cycles != $cycles || $window_accepted != $accepted || $window_slice != $slice
      || ($kind eq "busy address") != $single} {
    refuse "$log: window of $window_cycles cycles ($window_accepted accepted, $kind in slice $window_slice) against\
            $cycles counted ($accepted accepted, slice $slice, single $single) and $CYCLES required"
  }
  if {$accepted + $lost != $cycles} {
    refuse "$log: $accepted accepted and $lost lost in $cycles cycles"
  }
  set last [expr {$first + $cycles - 1}]
  set lost_cycles {}
  set previous ""
  foreach {line cycle} [regexp -all -inline -line {^ *busy (?:pair|address) in slice [0-3] among [0-9.]+% random descriptors: lost cycle ([0-9]+)$} $text] {
    if {$cycle < $first || $cycle > $last || ($previous ne "" && $cycle <= $previous)} {
      refuse "$log: cannot place '[string trim $line]' in the window from cycle $first to $last"
    }
    set previous $cycle
    lappend lost_cycles $cycle
  }
  if {[llength $lost_cycles] != $lost} {
    refuse "$log: [llength $lost_cycles] lost cycles listed, $lost counted"
  }
  if {$::errors > $before} {
    return {}
  }
  return [list $slice $permille $single $lost_cycles]
}

set summary {}
set losses {}
set misses 0
foreach case $cases {
  lassign [split $case :] product folder
  if {![info exists ways_of($product)] || $folder eq ""} {
    refuse "cannot read case '$case'"
    continue
  }
  set ways $ways_of($product)
  set read 0
  set losing 0
  set lost_total 0
  array unset count
  array unset lose
  foreach seed $seeds {
    set run [read_run $folder $seed $ways]
    if {![llength $run]} {
      continue
    }
    incr read
    lassign $run slice permille single lost_cycles
    set group [format "slice %d, %4.1f%%, %s" $slice [expr {$permille / 10.0}] [expr {$single ? "address" : "pair"}]]
    incr count($group)
    if {![info exists lose($group)]} {
      set lose($group) 0
    }
    if {![llength $lost_cycles]} {
      continue
    }
    incr losing
    incr lose($group)
    incr lost_total [llength $lost_cycles]
    incr misses
    lappend losses [format "%-7s %5s  %-26s  %6d  %s" $product $seed $group [llength $lost_cycles] [join $lost_cycles " "]]
    puts "MISS: $product seed $seed ($group) lost [llength $lost_cycles] of $CYCLES cycles"
  }
  if {$read != [llength $seeds]} {
    refuse "$product: $read of [llength $seeds] runs read"
  }
  lappend summary [format "%-7s  %7d  %6d  %5d" $product $read $losing $lost_total]
  foreach group [lsort [array names count]] {
    lappend summary [format "          %-26s  %4d streams, %d losing" $group $count($group) $lose($group)]
  }
}

set handle [open $table w]
puts $handle "busy pair or address among random descriptors, top bench run pair_stream (make pair-stream)"
puts $handle "seeds: [llength $seeds], [lindex $seeds 0] to [lindex $seeds end]; $CYCLES cycles a stream"
puts $handle "rule: every cycle of the window, from 300 cycles into the stream, accepts a descriptor"
puts $handle ""
puts $handle [format "%-7s  %7s  %6s  %5s" product streams losing lost]
foreach line $summary {
  puts $handle $line
}
puts $handle ""
if {[llength $losses]} {
  puts $handle "streams that lost cycles"
  puts $handle [format "%-7s %5s  %-26s  %6s  %s" product seed stream lost "lost cycles"]
  foreach line $losses {
    puts $handle $line
  }
  puts $handle ""
}
close $handle
puts [read_file $table]

if {$errors} {
  puts "pair stream check: FAIL, $errors runs or lines could not be read"
  exit 1
}
if {$misses} {
  puts "pair stream check: FAIL, $misses streams lose cycles"
  exit 1
}
puts "pair stream check: PASS, every stream of every product"
