# The hand-off folder's manifest, and the check that every view it lists is there as listed, that
# no mode's constraints need a file from outside the folder, that the GDS files carry no date, and
# that the checkout the views were built from is its commit, but for the files that the manifest
# explains.
#
# usage: tclsh scripts/handoff_manifest.tcl write FOLDER [--product NAME] RUN RULES CHAINS LEVEL=DATABASE... -- VIEW...
#        tclsh scripts/handoff_manifest.tcl check FOLDER [--product NAME] VIEW...
#
# NAME is the product that the views are of (the four-way derivative's hand-off names it; the six-way
# engine's names none): write puts it on the manifest's product line, and check fails on a manifest
# that names another product, or a product where none is expected, or none where one is.
# VIEW is a path inside FOLDER (LEVEL/FILE), RULES the extraction rules and CHAINS the folder of the
# chain trace and its scan shift result. Write also needs LEVEL/logs/physical_only.txt of each level,
# and runs in the top folder of the git checkout that the views were built from: it names the commit
# and lists every file in which the checkout differs from it (modified, added, deleted, or untracked
# and not ignored, as the build folder is), with its status and its checksum in the checkout. Write
# fails where git can't tell the commit or the differences. Check prints one FAIL line a fault and
# exits 1 if there is any; a difference from the commit that is not explained is a fault.

proc fail {text} {
  puts stderr "handoff_manifest: $text"
  exit 1
}

proc sha256 {paths} {
  set sums {}
  foreach line [split [string trim [exec sha256sum {*}$paths]] "\n"] {
    lassign $line sum path
    dict set sums $path $sum
  }
  return $sums
}

# the first 64 kB of a file
proc head {path} {
  set channel [open $path rb]
  set text [read $channel 65536]
  close $channel
  return $text
}

# what a view is, from its name within its level's folder
proc describe {view} {
  set parts [file split $view]
  if {[llength $parts] != 2} {
    fail "$view is not LEVEL/FILE"
  }
  lassign $parts level file
  set q [string map {. \\.} $level]
  switch -regexp -matchvar match -- $file [list \
    "^$q\\.gds\$" {return [list $level gds "" "GDS, layout"]} \
    "^$q\\.lef\$" {return [list $level lef "" "LEF abstract"]} \
    "^${q}_(slow|typical|fast)\\.lib\$" {return [list $level lib [lindex $match 1] "Liberty"]} \
    "^$q\\.v\$" {return [list $level netlist "" "Verilog netlist without physical-only cells"]} \
    "^${q}_physical\\.v\$" {return [list $level netlist "" "Verilog netlist with physical-only cells"]} \
    "^$q\\.spef\$" {return [list $level spef "" "SPEF, the one RC corner"]} \
    "^${q}_(func|bist|shift|capture)\\.sdc\$" {return [list $level sdc [lindex $match 1] "SDC, mode [lindex $match 1]"]} \
    "^${q}_scan_chains\\.txt\$" {return [list $level chains "" "scan chain order"]} \
    "^${q}_spares\\.txt\$" {return [list $level spares "" "spare cells with their cell and location"]} \
    "^${q}_mask_layers\\.txt\$" {return [list $level masks "" "mask layers changed from the base release (GDS XOR)"]} \
  ]
  fail "$view: no view of that name"
}

# the text that the head of each kind of view must hold
proc signature {level kind variant} {
  switch $kind {
    gds {return "\x00\x06\x00\x02"}
    lef {return "\nMACRO $level\n"}
    lib {return "library (${level}_$variant)"}
    netlist {return "\nmodule $level ("}
    spef {return "\n*DESIGN \"$level\""}
    sdc {return "\ncurrent_design $level\n"}
    chains {return "\ndesign $level chains "}
    spares {return "\ndesign $level spare cells "}
    masks {return "\ndesign $level mask layers "}
  }
}

# file references in one line of constraints: sourcing or reading a file, opening one, a path into
# the build folder or outside this one, or the environment
proc sdc_references {line} {
  set found {}
  set text [string trim $line]
  if {[string index $text 0] eq "#" || $text eq ""} {
    return {}
  }
  set commands {source|read_\w+|include|open|load|exec|glob|file|cd|pwd|package}
  if {[regexp -- "(?:^|\[\[;\{\])\\s*($commands)(?:\\s|\\\]|\$)" $text -> command]} {
    lappend found "runs $command, which takes a file"
  }
  if {[regexp {(?:^|[\s\"\{\[])(/|~|\.\.?/|build/)} $text -> start]} {
    lappend found "names a path outside the folder ($start)"
  }
  if {[regexp {\$(?:::)?env\(|\[\s*info\s+script} $text]} {
    lappend found "takes a name from the environment or its own location"
  }
  return $found
}

# The only difference from the commit that a hand-off explains: the run record, which the sign-off
# command's --record rewrites in the checkout during a recorded make signoff, while or before the
# hand-off views are written. Any other file that differs, and this file added, deleted or
# untracked, fails the check.
set explained [dict create runs/signoff.csv {modified {the run record, which the sign-off command's --record rewrites in the checkout during a recorded make signoff}}]

proc explanation {status file} {
  if {[dict exists $::explained $file] && [lindex [dict get $::explained $file] 0] eq $status} {
    return [lindex [dict get $::explained $file] 1]
  }
  return ""
}

# a git command in the current folder, its output split at NUL bytes
proc git_list {args} {
  if {[catch {exec -ignorestderr git {*}$args} output]} {
    fail "git $args failed in [pwd]: [lindex [split $output \n] 0]"
  }
  return [lsearch -all -inline -not -exact [split $output "\0"] ""]
}

# the commit of the checkout in the current folder, and the files in which the checkout differs from
# it, as a list of STATUS FILE SHA256 (- for a deleted file)
proc checkout_state {} {
  if {[catch {exec git rev-parse --show-toplevel} top]} {
    fail "[pwd] is not a git checkout, or git can't be run there: [lindex [split $top \n] 0]"
  }
  if {[file normalize $top] ne [file normalize [pwd]]} {
    fail "[pwd] is not the top folder of its git checkout ($top)"
  }
  if {[catch {exec git rev-parse --verify HEAD^{commit}} commit] || ![regexp {^[0-9a-f]{40}$} $commit]} {
    fail "the checkout in [pwd] has no commit: [lindex [split $commit \n] 0]"
  }
  set statuses [dict create M modified A added D deleted T typechange]
  set files [dict create]
  # tracked files against the commit, work tree and index together, a rename as a deletion and an
  # addition
  foreach {letter file} [git_list diff --no-renames --name-status -z HEAD --] {
    if {![dict exists $statuses $letter]} {
      fail "git diff gives $file the status $letter, which the manifest does not know"
    }
    dict set files $file [dict get $statuses $letter]
  }
  foreach file [git_list ls-files -z --others --exclude-standard] {
    dict set files $file untracked
  }
  set state {}
  foreach file [lsort [dict keys $files]] {
    set status [dict get $files $file]
    if {$status eq "deleted"} {
      set sum -
    } elseif {[catch {exec sha256sum -- $file} line] || ![regexp {^\\?([0-9a-f]{64}) } $line -> sum]} {
      fail "no checksum of $file: $line"
    }
    lappend state $status $file $sum
  }
  return [list $commit $state]
}

# the date of the library header of a GDS file, from its head: "" if it has none, or "header" if the
# head is not HEADER and BGNLIB
proc gds_date {text} {
  if {[binary scan $text Su1cu1x3Su1cu1 length type library_length library_type] != 4
      || $length != 6 || $type != 0 || $library_length != 28 || $library_type != 1
      || [binary scan $text @10S12 date] != 1} {
    return header
  }
  if {[lsearch -exact -not $date 0] < 0} {
    return ""
  }
  lassign $date year month day hour minute second
  return [format "%04d-%02d-%02d %02d:%02d:%02d" $year $month $day $hour $minute $second]
}

set command [lindex $argv 0]
set folder [lindex $argv 1]
if {$command ni {write check} || $folder eq ""} {
  fail "usage: handoff_manifest.tcl write FOLDER \[--product NAME\] RUN RULES CHAINS LEVEL=DATABASE... -- VIEW... | check FOLDER \[--product NAME\] VIEW..."
}
set argv [lrange $argv 2 end]
set product ""
if {[lindex $argv 0] eq "--product"} {
  set product [lindex $argv 1]
  if {$product eq "" || [string first "\n" $product] >= 0} {
    fail "--product takes a name of one line"
  }
  set argv [lrange $argv 2 end]
}

if {$command eq "write"} {
  lassign [lrange $argv 0 2] run rules chains
  set rest [lrange $argv 3 end]
  set split [lsearch -exact $rest --]
  if {$split < 0} {
    fail "no -- before the views"
  }
  set databases {}
  foreach pair [lrange $rest 0 [expr {$split - 1}]] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> level database]} {
      fail "$pair is not LEVEL=DATABASE"
    }
    dict set databases $level $database
  }
  set views [lrange $rest [expr {$split + 1}] end]
  if {[llength $views] == 0} {
    fail "no views"
  }
  if {$run eq ""} {
    set run unnamed
  }

  # commit of the checkout and the files in which the checkout differs from it
  lassign [checkout_state] commit differences

  # RC corners of the extraction rules
  set channel [open $rules]
  set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
  close $channel
  if {$models != 1} {
    fail "$rules holds $models RC models; the flow extracts one, so the hand-off would miss corners"
  }

  # every view present and named
  set levels {}
  foreach view $views {
    set level [lindex [describe $view] 0]
    if {$level ni $levels} {
      lappend levels $level
    }
    if {![file isfile $folder/$view] || [file size $folder/$view] == 0} {
      fail "$folder/$view is missing or empty"
    }
  }
  foreach level $levels {
    if {![dict exists $databases $level]} {
      fail "no final database given for $level"
    }
  }
  set sums [sha256 [concat [lmap view $views {string cat $folder/$view}] [dict values $databases]]]

  # scan shift result of the traced chains
  if {![file exists $chains/scan_shift.pass]} {
    fail "no scan shift result in $chains"
  }
  set channel [open $chains/scan_shift.pass]
  set shift_lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach level $levels {
    if {[lsearch -glob $shift_lines "$level: SCAN SHIFT PASS*"] < 0} {
      fail "$chains/scan_shift.pass shows no pass of $level"
    }
  }

  set out [open $folder/MANIFEST.txt.new w]
  puts $out "Hand-off views of [join $levels { and }]"
  if {$product ne ""} {
    puts $out "product: $product"
  }
  puts $out ""
  puts $out "run: $run"
  puts $out "commit: $commit"
  set differing [expr {[llength $differences] / 3}]
  set unexplained 0
  if {$differing == 0} {
    puts $out "checkout: the same as the commit (no file modified, added, deleted, or untracked and not ignored)"
  } else {
    puts $out "checkout: differs from the commit in $differing [expr {$differing == 1 ? {file} : {files}}]; status, sha256 in the checkout, file, explanation:"
    foreach {status file sum} $differences {
      set reason [explanation $status $file]
      if {$reason eq ""} {
        set reason "not explained"
        incr unexplained
      } else {
        set reason "explained: $reason"
      }
      puts $out [format "  %-10s %-64s %s (%s)" $status $sum $file $reason]
    }
  }
  foreach level $levels {
    set database [dict get $databases $level]
    puts $out "final database of $level: [file tail $database] sha256 [dict get $sums $database]"
  }
  puts $out ""
  puts $out "views: bytes, sha256, file, content"
  foreach view $views {
    lassign [describe $view] level kind variant text
    if {$kind eq "lib"} {
      set channel [open $folder/$view]
      set lib [read $channel 8192]
      close $channel
      if {![regexp {nom_voltage : ([0-9.]+);} $lib -> volts] || ![regexp {nom_temperature : ([-0-9.]+);} $lib -> degrees]} {
        fail "$view: no nominal voltage and temperature"
      }
      set text "Liberty, $variant corner ([dict get {slow SS typical TT fast FF} $variant], $volts V, [format %g $degrees] C)"
    }
    puts $out [format "%12d %s %s %s" [file size $folder/$view] [dict get $sums $folder/$view] $view $text]
  }
  puts $out ""
  puts $out "notes"
  puts $out ""
  puts $out "Each Liberty view and each mode's SDC was written in a session of its own from the final"
  puts $out "database and its SPEF. The SDC of a mode has its clocks propagated and its port budgets"
  puts $out "resolved against a register's clock pin at the slow corner, and sources or reads no file."
  puts $out "The top's GDS was streamed with the slices' GDS merged in, which the stream requires of every"
  puts $out "block; the SRAM macros are empty cells, as the kit has no layout for them. Each GDS file was"
  puts $out "written without dates in its library and structure headers, so that a rebuild of the same"
  puts $out "commit gives the same bytes."
  foreach level $levels {
    foreach first $views {
      foreach second $views {
        if {[string match $level/*.sdc $first] && [string match $level/*.sdc $second] && $first < $second
            && [dict get $sums $folder/$first] eq [dict get $sums $folder/$second]} {
          puts $out "[file tail $first] and [file tail $second] are the same: the level's constraints time"
          puts $out "those modes alike."
        }
      }
    }
  }
  puts $out ""
  puts $out "The kit's extraction rules ([file tail $rules]) hold one RC corner, and sign-off extracts"
  puts $out "ASAP7 with one set as well, so each level has one SPEF, read at the slow, typical and fast"
  puts $out "corners alike."
  puts $out ""
  puts $out "Physical-only cells are cells without a logic function, here tap, filler and decap cells,"
  puts $out "every pin of which is a supply pin. NAME.v leaves them out and NAME_physical.v keeps them."
  puts $out "Tie cells drive a constant and are in both. Neither netlist has supply connections."
  foreach level $levels {
    set list $folder/$level/logs/physical_only.txt
    if {![file exists $list]} {
      fail "no list of physical-only cells for $level"
    }
    set channel [open $list]
    set cells [split [string trim [read $channel]] "\n"]
    close $channel
    set classes [dict create tap 0 filler 0 decap 0]
    foreach line $cells {
      lassign $line cell count
      regexp {^(TAPCELL|FILLER|DECAP)} $cell -> prefix
      dict incr classes [dict get {TAPCELL tap FILLER filler DECAP decap} $prefix] $count
    }
    puts $out "  $level: [join [lmap {class count} $classes {string cat "$count $class"}] {, }] instances"
  }
  puts $out ""
  puts $out "Spare cells for metal-only fixes stand in groups over the rows of each level, each group with"
  puts $out "its own tie cells, which hold every spare input. Their outputs are open but where a metal-only"
  puts $out "change used them (listed below), their registers are clocked by clk and on no scan chain."
  puts $out "NAME_spares.txt lists each with its cell and location:"
  foreach view $views {
    lassign [describe $view] level kind
    if {$kind ne "spares"} continue
    set channel [open $folder/$view]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    # the cell lines come after the two header lines and end at the first blank line, after which
    # the top's list names the groups nearest the test port; their count must be the header's
    set spare_lines {}
    foreach line [lrange $lines 2 end] {
      if {[string trim $line] eq ""} break
      lappend spare_lines $line
    }
    if {![regexp {spare cells (\d+) in (\d+) groups} [lindex $lines 0] -> listed groups] || $listed != [llength $spare_lines]} {
      error "$view: [llength $spare_lines] cell lines, against the header's count in '[lindex $lines 0]'"
    }
    set counts [dict create]
    foreach line $spare_lines {
      dict incr counts [lindex $line 1]
    }
    set near [expr {[lsearch -glob $lines "groups within*"] >= 0 ? "; then the groups nearest the test port" : ""}]
    puts $out "  $level: [llength $spare_lines] cells in $groups groups, [join [lmap {cell count} $counts {string cat "$count $cell"}] {, }]$near"
    set used [lsearch -all -inline -regexp $spare_lines {\sused\M}]
    if {[llength $used]} {
      puts $out "  $level: [llength $used] of them used by a metal-only change, marked 'used' with the nets they drive:"
      foreach line $used {
        puts $out "    [string trim $line]"
      }
    }
  }
  foreach view $views {
    lassign [describe $view] level kind
    if {$kind ne "masks"} continue
    set channel [open $folder/$view]
    set text [read $channel]
    close $channel
    if {![regexp -line {^changed layers: (.*)$} $text -> layers] || ![regexp -line {^no base layer differs} $text]} {
      error "$view: no 'changed layers:' line, or no statement that no base layer differs"
    }
    puts $out ""
    puts $out "[file tail $view] lists the mask layers in which $level's GDS differs from the base release's,"
    puts $out "by a per-layer XOR of the two GDS files: changed layers: $layers; no base layer differs."
  }
  puts $out ""
  puts $out "The scan chain order was traced from scan_in to scan_out on NAME_physical.v, and the scan"
  puts $out "shift simulation of those netlists shifted every chain at its traced length and inversion:"
  foreach line $shift_lines {
    puts $out "  $line"
  }
  close $out

  set out [open $folder/SHA256SUMS.new w]
  foreach view $views {
    puts $out "[dict get $sums $folder/$view]  $view"
  }
  close $out
  foreach file {MANIFEST.txt SHA256SUMS} {
    file rename -force $folder/$file.new $folder/$file
  }
  puts "handoff_manifest: [llength $views] views of [join $levels {, }][expr {$product ne "" ? " ($product)" : ""}] listed in $folder/MANIFEST.txt (run $run, commit $commit; checkout differs in $differing [expr {$differing == 1 ? {file} : {files}}], $unexplained of them not explained)"
  exit 0
}

# check
set views $argv
set failures {}
if {![file exists $folder/MANIFEST.txt]} {
  fail "no $folder/MANIFEST.txt"
}
set channel [open $folder/MANIFEST.txt]
set lines [split [read $channel] "\n"]
close $channel
# the product, on the line after the heading if the manifest names one
set product_lines [lsearch -all -inline -glob $lines "product: *"]
set named [expr {[llength $product_lines] == 1 ? [string range [lindex $product_lines 0] 9 end] : ""}]
if {[llength $product_lines] > 1} {
  lappend failures "the manifest names a product more than once"
} elseif {[llength $product_lines] == 1 && [lsearch -exact $lines [lindex $product_lines 0]] != 1} {
  lappend failures "the manifest's product line is not the one after its heading"
} elseif {$named ne $product} {
  if {$product eq ""} {
    lappend failures "the manifest names the product '$named', where none was expected"
  } elseif {$named eq ""} {
    lappend failures "the manifest names no product, where '$product' was expected"
  } else {
    lappend failures "the manifest names the product '$named', not '$product'"
  }
}
# the commit and the checkout's differences from it
set commit_lines [lsearch -all -inline -glob $lines "commit: *"]
if {[llength $commit_lines] != 1 || ![regexp {^commit: ([0-9a-f]{40})$} [lindex $commit_lines 0] -> commit]} {
  lappend failures "the manifest names no commit as 40 hexadecimal digits: [join $commit_lines {; }]"
  set commit unknown
}
set at [lsearch -glob $lines "checkout: *"]
if {[llength [lsearch -all -glob $lines "checkout: *"]] > 1} {
  lappend failures "the manifest says more than once how the checkout differs from the commit"
} elseif {$at < 0} {
  lappend failures "the manifest does not say how the checkout differs from the commit"
} elseif {[lindex $lines $at] eq "checkout: the same as the commit (no file modified, added, deleted, or untracked and not ignored)"} {
  if {[string match "  *" [lindex $lines $at+1]]} {
    lappend failures "the manifest says the checkout is the commit, but lists files under it"
  }
} elseif {[regexp {^checkout: differs from the commit in (\d+) files?; } [lindex $lines $at] -> count]} {
  set found 0
  foreach line [lrange $lines $at+1 end] {
    if {![string match "  *" $line]} {
      break
    }
    incr found
    if {![regexp {^  (modified|added|deleted|typechange|untracked) +([0-9a-f]{64}|-) +(.+) \((explained: .+|not explained)\)$} \
        $line -> status sum file reason]} {
      lappend failures "checkout difference not understood: $line"
    } elseif {($status eq "deleted") != ($sum eq "-")} {
      lappend failures "checkout difference $file: a checksum for a deleted file, or none for a present one"
    } elseif {[explanation $status $file] eq ""} {
      lappend failures "the checkout differs from commit [string range $commit 0 11]: $file ($status), which nothing explains"
    }
  }
  if {$found != $count} {
    lappend failures "the manifest's checkout line counts $count differing files, its list holds $found"
  }
} else {
  lappend failures "checkout line not understood: [lindex $lines $at]"
}

set start [lsearch -exact $lines "views: bytes, sha256, file, content"]
if {$start < 0} {
  fail "$folder/MANIFEST.txt has no list of views"
}
set listed {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {$line eq ""} {
    break
  }
  if {![regexp {^ *(\d+) ([0-9a-f]{64}) (\S+) \S} $line -> bytes sum view]} {
    fail "$folder/MANIFEST.txt: line not understood: $line"
  }
  dict set listed $view [list $bytes $sum]
}
if {[dict size $listed] == 0} {
  fail "$folder/MANIFEST.txt lists no view"
}
foreach view $views {
  if {![dict exists $listed $view]} {
    lappend failures "$view is not in the manifest"
  }
}

set present {}
dict for {view entry} $listed {
  lassign $entry bytes sum
  set path $folder/$view
  if {![file exists $path]} {
    lappend failures "$view is missing"
  } elseif {[file size $path] == 0} {
    lappend failures "$view is empty"
  } else {
    lappend present $view
  }
}
if {[llength $present] > 0} {
  set sums [sha256 [lmap view $present {string cat $folder/$view}]]
}
foreach view $present {
  lassign [dict get $listed $view] bytes sum
  set path $folder/$view
  if {[file size $path] != $bytes || [dict get $sums $path] ne $sum} {
    lappend failures "$view differs from its entry in the manifest"
  }
  lassign [describe $view] level kind variant
  set expected [signature $level $kind $variant]
  set text [head $path]
  if {$kind eq "gds"} {
    set found [expr {[string range $text 0 3] eq $expected}]
    set date [gds_date $text]
    if {$found && $date eq "header"} {
      lappend failures "$view opens with no library header"
    } elseif {$found && $date ne ""} {
      lappend failures "$view carries the date $date in its library header"
    }
  } else {
    set found [expr {[string first $expected "\n$text"] >= 0}]
  }
  if {!$found} {
    set name [dict get {gds "GDS file" lef "LEF abstract" lib "Liberty view" netlist netlist spef SPEF
      sdc "constraints" chains "chain order" spares "spare cell list" masks "mask layer list"} $kind]
    lappend failures "$view does not open as the $name of $level"
  }
  if {$kind eq "sdc"} {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      foreach reason [sdc_references $line] {
        lappend failures "$view:$number: $reason: [string range [string trim $line] 0 100]"
      }
    }
    close $channel
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "hand-off check: [llength $failures] failures in $folder"
  exit 1
}
puts "hand-off check: [dict size $listed] views in $folder[expr {$product ne "" ? " of $product" : ""}] present, as listed, and free of outside files and dates; commit [string range $commit 0 11], the checkout's differences from it explained"
