lassign $argv table seeds
set cases [lrange $argv 2 end]
if {$table eq "" || ![llength $seeds] || ![llength $cases]} {
  puts "ERROR: usage: fill_cap_table.tcl TABLE SEEDS ROLE:PRODUCT:SIXTEENTHS:FOLDER ..."
  exit 1
}
array set ways_of {w6 6 w4 4}
# the rate below which the fill cap check was first reported, listed for comparison
set RATE_MARK 0.9999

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

# one run: {cycles accepted lost_offsets}, or an empty list when it cannot be read
proc read_run {folder seed ways fill_cap} {
  set log $folder/seed_$seed.log
  if {![file exists $log]} {
    refuse "$log is missing"
    return {}
  }
  set text [read_file $log]
  set before $::errors

  if {![regexp -line {^run fill_stream, clk period [0-9.]+ ns, WAYS ([0-9]+), fill cap ([0-9]+)$} $text -> run_ways run_cap]} {
    refuse "$log: no line 'run fill_stream, ... WAYS ..., fill cap ...'"
  } elseif {$run_ways != $ways || $run_cap != $fill_cap} {
    refuse "$log: the bench ran WAYS $run_ways and fill cap $run_cap, not $ways ways and $fill_cap entries"
  }
  set pattern {^fill stream: seed (-?[0-9]+), WAYS ([0-9]+), fill cap ([0-9]+), window cycles ([0-9]+) to ([0-9]+), slices at ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+) entries$}
  if {[regexp -all -line $pattern $text] != 1} {
    refuse "$log: no line 'fill stream: seed ..., window cycles ... to ..., slices at ... entries'"
  } else {
    regexp -line $pattern $text -> run_seed stream_ways stream_cap first last entries0 entries1 entries2 entries3
    set entries [list $entries0 $entries1 $entries2 $entries3]
    if {$run_seed != $seed || $stream_ways != $ways || $stream_cap != $fill_cap} {
      refuse "$log: the stream is seed $run_seed at WAYS $stream_ways and fill cap $stream_cap, not seed $seed"
    }
    if {[tcl::mathfunc::max {*}$entries] != $fill_cap} {
      refuse "$log: the window ended with slices at $entries entries, none at the cap of $fill_cap"
    }
  }
  set cycles [log_value $text $log {^FIGURE fill_stream_cycles ([0-9]+)$} "FIGURE fill_stream_cycles"]
  set accepted [log_value $text $log {^FIGURE fill_stream_accepted ([0-9]+)$} "FIGURE fill_stream_accepted"]
  set lost [log_value $text $log {^FIGURE fill_stream_lost ([0-9]+)$} "FIGURE fill_stream_lost"]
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

  # the counts must agree with each other and with the listed cycles
  if {$cycles != $last - $first + 1} {
    refuse "$log: $cycles window cycles, but the window runs from cycle $first to $last"
  }
  if {$accepted + $lost != $cycles} {
    refuse "$log: $accepted accepted and $lost lost in $cycles cycles"
  }
  set offsets {}
  set previous ""
  foreach {line cycle offset} [regexp -all -inline -line {^fill stream lost cycle ([0-9]+), (-?[0-9]+) to the cap$} $text] {
    if {$cycle < $first || $cycle > $last || $offset != $cycle - $last || ($previous ne "" && $cycle <= $previous)} {
      refuse "$log: cannot place '$line' in the window from cycle $first to $last"
    }
    set previous $cycle
    lappend offsets $offset
  }
  if {[llength $offsets] != $lost} {
    refuse "$log: [llength $offsets] lost cycles listed, $lost counted"
  }
  if {$::errors > $before} {
    return {}
  }
  return [list $cycles $accepted $offsets]
}

set summary {}
set losses {}
set judged_misses 0
set passing_caps [dict create]
foreach case $cases {
  lassign [split $case :] role product cap folder
  if {$role ni {judged measured} || ![info exists ways_of($product)] || ![string is integer -strict $cap] || $folder eq ""} {
    refuse "cannot read case '$case'"
    continue
  }
  set ways $ways_of($product)
  set fill_cap [expr {$ways * 256 * $cap / 16}]
  set read 0
  set losing {}
  set marked 0
  set lost_total 0
  set earliest ""
  set shortest ""
  set longest ""
  set worst ""
  foreach seed $seeds {
    set run [read_run $folder $seed $ways $fill_cap]
    if {![llength $run]} {
      continue
    }
    incr read
    lassign $run cycles accepted offsets
    set lost [llength $offsets]
    set rate [expr {double($accepted) / $cycles}]
    if {$shortest eq "" || $cycles < $shortest} {
      set shortest $cycles
    }
    if {$longest eq "" || $cycles > $longest} {
      set longest $cycles
    }
    if {$rate < $RATE_MARK} {
      incr marked
    }
    if {$worst eq "" || $lost > [lindex $worst 1] || ($lost == [lindex $worst 1] && $rate < [lindex $worst 3])} {
      set worst [list $seed $lost $cycles $rate]
    }
    if {!$lost} {
      continue
    }
    lappend losing $seed
    incr lost_total $lost
    set first_loss [tcl::mathfunc::min {*}$offsets]
    if {$earliest eq "" || $first_loss < $earliest} {
      set earliest $first_loss
    }
    lappend losses [format "%-7s %5s  %5s  %6d / %-6d %7.5f  %6d  %6d to %d" $product $cap/16 $seed $accepted \
                      $cycles $rate $lost $first_loss [tcl::mathfunc::max {*}$offsets]]
    set label [expr {$role eq "judged" ? "MISS" : "measured miss"}]
    puts "$label: $product at $cap/16 seed $seed lost $lost of $cycles cycles, from $first_loss to the cap"
    if {$role eq "judged"} {
      incr judged_misses
    }
  }
  if {$read != [llength $seeds]} {
    refuse "$product at $cap/16: $read of [llength $seeds] runs read"
  }
  if {!$read} {
    continue
  }
  lassign $worst worst_seed worst_lost worst_cycles worst_rate
  lappend summary [format "%-7s %5s %6d  %-8s  %7d  %6d  %6d  %5d  %15s  %-32s  %s" $product $cap/16 $fill_cap $role \
                     $read [llength $losing] $marked $lost_total "$shortest to $longest" \
                     [expr {$worst_lost ? [format "seed %d, %d lost of %d, %.5f" $worst_seed $worst_lost $worst_cycles $worst_rate] : "none lost"}] \
                     [expr {$earliest eq "" ? "" : "$earliest"}]]
  if {$read == [llength $seeds] && ![llength $losing]} {
    dict lappend passing_caps $product $cap
  }
}

set handle [open $table w]
puts $handle "fill cap across streams, top bench run fill_stream (make fill-cap)"
puts $handle "seeds: [llength $seeds], [lindex $seeds 0] to [lindex $seeds end]"
puts $handle "rule: every cycle of the window, from 600 cycles after the input opens to the first slice's last entry below its cap, accepts a descriptor"
puts $handle ""
puts $handle [format "%-7s %5s %6s  %-8s  %7s  %6s  %6s  %5s  %15s  %-32s  %s" product cap cap role streams losing \
                "<$RATE_MARK" lost "window cycles" "worst stream" "first loss to the cap"]
foreach line $summary {
  puts $handle $line
}
puts $handle ""
if {[llength $losses]} {
  puts $handle "streams that lost cycles"
  puts $handle [format "%-7s %5s  %5s  %-15s %7s  %6s  %s" product cap seed accepted rate lost "losses to the cap"]
  foreach line $losses {
    puts $handle $line
  }
  puts $handle ""
}
dict for {product caps} $passing_caps {
  puts $handle "$product: highest cap measured at which every stream passes: [tcl::mathfunc::max {*}$caps]/16"
}
close $handle
puts [read_file $table]

if {$errors} {
  puts "fill cap check: FAIL, $errors runs or lines could not be read"
  exit 1
}
if {[lsearch -glob $cases judged:*] < 0} {
  puts "fill cap check: FAIL, no case is judged"
  exit 1
}
if {$judged_misses} {
  puts "fill cap check: FAIL, $judged_misses streams lose cycles at a product's own cap"
  exit 1
}
puts "fill cap check: PASS, every stream of every product at its own cap"
