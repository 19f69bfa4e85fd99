set INSERT_CYCLES_LIMIT 8.0
array set ways_of {w6 6 w4 4}

lassign $argv table seeds
set cases [lrange $argv 2 end]
if {$table eq "" || ![llength $seeds] || ![llength $cases]} {
  puts "ERROR: usage: fill_cap_table.tcl TABLE SEEDS ROLE:PRODUCT:SIXTEENTHS:FOLDER ..."
  exit 1
}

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

# one value of the log, from the first line that matches
proc log_value {text path pattern label} {
  if {![regexp -line -- $pattern $text -> value]} {
    refuse "$path: no line $label"
    return ""
  }
  return $value
}

proc statistics {values digits} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%.${digits}f / %.${digits}f / %.${digits}f" $low $mean $high]
}

# one run: its figures, or an empty list when it cannot be read
proc read_run {folder seed product ways cap} {
  set log $folder/seed_$seed.log
  set accepts $folder/seed_$seed.accepts
  foreach path [list $log $accepts] {
    if {![file exists $path]} {
      refuse "$path is missing"
      return {}
    }
  }
  set text [read_file $log]
  set before $::errors

  # the copy of the sizing file that the bench was built with
  set fill_cap [expr {$ways * 256 * $cap / 16}]
  set last_eighth [expr {$fill_cap - $fill_cap / 8}]
  if {![regexp -line {^run workload, clk period [0-9.]+ ns, WAYS ([0-9]+), fill cap ([0-9]+)$} $text -> run_ways run_cap]} {
    refuse "$log: no line 'run workload ... WAYS ..., fill cap ...'"
  } elseif {$run_ways != $ways || $run_cap != $fill_cap} {
    refuse "$log: the bench ran WAYS $run_ways and fill cap $run_cap, not $product at $cap/16 ($ways ways, $fill_cap entries)"
  }
  if {![regexp -line {^steady window: ([0-9]+) descriptors in ([0-9]+) cycles} $text -> accepted cycles]} {
    refuse "$log: no line 'steady window: ... descriptors in ... cycles'"
  }
  set moves [log_value $text $log {^FIGURE fill_moves_per_insert ([0-9.]+)$} "FIGURE fill_moves_per_insert"]
  set cost [log_value $text $log {^FIGURE fill_sram_cycles_per_insert ([0-9.]+)$} "FIGURE fill_sram_cycles_per_insert"]
  set status [log_value $text $log {^exit status ([0-9]+)$} "exit status"]
  set entries [regexp -all -line "^insert cost, slice \[0-3\], entries $last_eighth to [expr {$fill_cap - 1}]:" $text]
  if {$entries != 4} {
    refuse "$log: $entries of 4 slices report the insert cost over entries $last_eighth to [expr {$fill_cap - 1}]"
  }
  set bench_pass [expr {[regexp -line {^BENCH PASS$} $text] && ![regexp -line {^BENCH FAIL} $text]
                        && ![regexp -line {^%Error} $text] && $status eq "0"}]

  # rate over the last eighth: from the first entry at or past 7/8 of the cap in any slice to the
  # first slice's last entry, which ends the bench's steady window
  set start ""
  set end ""
  set cycles_seen {}
  set number 0
  foreach line [split [string trimright [read_file $accepts] "\n"] "\n"] {
    incr number
    if {[llength $line] != 7 || ![string is integer -strict [lindex $line 0]]} {
      refuse "$accepts line $number: cannot read '$line'"
      break
    }
    lassign $line cycle source_slice source_kind source_index destination_slice destination_kind destination_index
    lappend cycles_seen $cycle
    foreach kind [list $source_kind $destination_kind] index [list $source_index $destination_index] {
      if {$kind ne "new"} {
        continue
      }
      if {$start eq "" && $index >= $last_eighth} {
        set start $cycle
      }
      if {$end eq "" && $index == $fill_cap - 1} {
        set end $cycle
      }
    }
  }
  if {$start eq "" || $end eq ""} {
    refuse "$accepts: no new entry at index $last_eighth or [expr {$fill_cap - 1}]"
  }
  if {$::errors > $before} {
    return {}
  }
  set tail_accepted 0
  foreach cycle $cycles_seen {
    if {$cycle >= $start && $cycle <= $end} {
      incr tail_accepted
    }
  }
  set tail_cycles [expr {$end - $start + 1}]

  set misses {}
  if {!$bench_pass} {
    lappend misses "bench did not pass"
  }
  if {$accepted != $cycles} {
    lappend misses "steady window $accepted descriptors in $cycles cycles"
  }
  if {$tail_accepted != $tail_cycles} {
    lappend misses "last eighth $tail_accepted descriptors in $tail_cycles cycles"
  }
  if {$cost > $::INSERT_CYCLES_LIMIT} {
    lappend misses "insert cost $cost SRAM cycles"
  }
  return [list $accepted $cycles $tail_accepted $tail_cycles $start $end $moves $cost $misses]
}

set rows {}
set summary {}
set judged_misses 0
set passing_caps [dict create]
foreach case $cases {
  lassign [split $case :] role product cap folder
  if {$role ni {judged measured} || ![info exists ways_of($product)] || ![string is integer -strict $cap] || $folder eq ""} {
    refuse "cannot read case '$case'"
    continue
  }
  set ways $ways_of($product)
  set window_rates {}
  set tail_rates {}
  set all_moves {}
  set costs {}
  set missed {}
  set complete 1
  foreach seed $seeds {
    set run [read_run $folder $seed $product $ways $cap]
    if {![llength $run]} {
      set complete 0
      continue
    }
    lassign $run accepted cycles tail_accepted tail_cycles start end moves cost misses
    set window_rate [expr {double($accepted) / $cycles}]
    set tail_rate [expr {double($tail_accepted) / $tail_cycles}]
    lappend window_rates $window_rate
    lappend tail_rates $tail_rate
    lappend all_moves $moves
    lappend costs $cost
    set verdict [expr {[llength $misses] ? "miss" : "pass"}]
    lappend rows [format "%-7s %5s  %-7s  %6d / %-6d %6.4f  %5d to %-5d %5d / %-5d %6.4f  %5.3f  %6.3f  %s" \
                    $product $cap/16 $seed $accepted $cycles $window_rate $start $end $tail_accepted $tail_cycles \
                    $tail_rate $moves $cost $verdict]
    if {[llength $misses]} {
      lappend missed $seed
      set label [expr {$role eq "judged" ? "MISS" : "measured miss"}]
      puts "$label: $product at $cap/16 seed $seed: [join $misses {, }]"
      if {$role eq "judged"} {
        incr judged_misses
      }
    }
  }
  if {![llength $costs]} {
    continue
  }
  lappend summary [format "%-7s %5s  %-8s  %-26s  %-26s  %-20s  %-20s  %s" $product $cap/16 $role \
                     [statistics $window_rates 4] [statistics $tail_rates 4] [statistics $all_moves 3] \
                     [statistics $costs 3] [expr {[llength $missed] ? "misses on [join $missed { }]" : "every seed passes"}]]
  if {$complete && ![llength $missed]} {
    dict lappend passing_caps $product $cap
  }
}

set handle [open $table w]
puts $handle "fill cap across seeds, top bench workload run (make fill-cap)"
puts $handle "seeds: $seeds (default: no +seed, as sign-off runs it)"
puts $handle "limits: every cycle of the steady window and of the last eighth accepts a descriptor; insert cost at most $INSERT_CYCLES_LIMIT SRAM cycles"
puts $handle ""
puts $handle [format "%-7s %5s  %-7s  %-22s  %-32s  %5s  %6s  %s" product cap seed "steady window, rate" \
                "last eighth: cycles, rate" moves cost verdict]
foreach row $rows {
  puts $handle $row
}
puts $handle ""
puts $handle "min / mean / max over the seeds"
puts $handle [format "%-7s %5s  %-8s  %-26s  %-26s  %-20s  %-20s  %s" product cap role "steady window rate" \
                "last eighth rate" "moves an insert" "SRAM cycles an insert" seeds]
foreach line $summary {
  puts $handle $line
}
puts $handle ""
dict for {product caps} $passing_caps {
  puts $handle "$product: highest cap measured at which every seed passes: [tcl::mathfunc::max {*}$caps]/16"
}
close $handle
puts [read_file $table]

if {$errors} {
  puts "fill cap check: $errors runs or lines could not be read"
  exit 1
}
if {[lsearch -glob $cases judged:*] < 0} {
  puts "fill cap check: FAIL, no case is judged"
  exit 1
}
if {$judged_misses} {
  puts "fill cap check: FAIL, $judged_misses seeds miss at a product's own cap"
  exit 1
}
puts "fill cap check: PASS, every seed of every product at its own cap"
