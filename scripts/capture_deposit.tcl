# Writes the deposit and readback code of the scan capture bench from a hand-off's scan chain order
# view. Each scan register of the view is named in the RTL reference (instance rtl of the bench's
# reference) by its instance name: the part before the '$' that synthesis appends, with '/' read as a
# hierarchy separator, and a trailing [N] read as bit N of the variable taken as one packed vector
# (cast back to the variable's own type, which may be an enumeration).
# A name that does not have this form fails the script, and the bench fails when a variable is
# missing or narrower than the bits that the view names. Lockup latches have no RTL
# counterpart and get no code. The macros' read registers are named from the netlists under test, in
# the netlist (harness.dut) and in the reference alike.
#
# With -registers, every register variable of the RTL in FILE (one a line, as the synthesis
# frontend's flattened hierarchy names it) must have a bit in the view, and every variable of the
# view must be in FILE.
#
# usage: tclsh scripts/capture_deposit.tcl [-registers FILE] OUTPUT VIEW DESIGN NETLIST [SLICE_NETLIST]

set registers_file ""
if {[lindex $argv 0] eq "-registers"} {
  set registers_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv output view design netlist slice_netlist
if {[llength $argv] < 4 || [llength $argv] > 5} {
  puts stderr "usage: capture_deposit.tcl \[-registers FILE\] OUTPUT VIEW DESIGN NETLIST \[SLICE_NETLIST\]"
  exit 1
}

proc fail {text} {
  puts stderr "capture_deposit: $text"
  exit 1
}

# chains and elements of the view
set source [open $view]
set chains {}
set kinds ""
set count 0
set number 0
set declared ""
foreach line [split [read $source] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^design (\S+) chains (\d+)$} $line -> name declared]} {
    if {$name ne $design} {
      fail "$view:$number: the view is of $name, not $design"
    }
    continue
  }
  if {[regexp {^chain (\d+) \S+ \S+ length \d+ registers (\d+) lockup_latches (\d+) inversion [01]$} $line -> k registers latches]} {
    if {$k != [llength $chains]} {
      fail "$view:$number: chain $k out of order"
    }
    lappend chains [list $registers $latches 0]
    continue
  }
  if {[regexp {^  (\d+) (register rising|register falling|lockup_latch low|lockup_latch high) (\S+) \S+$} $line -> position kind instance]} {
    if {[llength $chains] == 0} {
      fail "$view:$number: an element before the first chain"
    }
    lassign [lindex $chains end] registers latches elements
    incr elements
    if {$position != $elements} {
      fail "$view:$number: element $position of chain [expr {[llength $chains] - 1}] out of order"
    }
    lset chains end 2 $elements
    switch $kind {
      "register rising" {
        append kinds r
      }
      "register falling" {
        append kinds f
      }
      default {
        append kinds l
      }
    }
    if {[string match register* $kind]} {
      if {![regexp {^([^$]+)\$_[A-Z0-9_]+_$} $instance -> base]} {
        fail "$view:$number: register $instance has no name that the RTL can be given"
      }
      if {[regexp {^(.*)\[(\d+)\]$} $base -> variable bit]} {
      } else {
        set variable $base
        set bit ""
      }
      if {![regexp {^([A-Za-z_][A-Za-z0-9_]*(\[\d+\])*[./])*[A-Za-z_][A-Za-z0-9_]*$} $variable]} {
        fail "$view:$number: register $instance: $variable is not a hierarchical name"
      }
      set path "reference.rtl.[string map {/ .} $variable]"
      if {![info exists bits($path)]} {
        set bits($path) {}
        lappend variables $path
      }
      lappend bits($path) [list $bit $count]
    }
    incr count
    continue
  }
  fail "$view:$number: line not understood: [string range $line 0 80]"
}
close $source
if {$declared eq "" || [llength $chains] != $declared} {
  fail "$view holds [llength $chains] chains, its header '$declared'"
}
foreach chain $chains {
  lassign $chain registers latches elements
  if {$registers + $latches != $elements} {
    fail "$view: a chain lists $elements elements, its header $registers registers and $latches latches"
  }
}

# each variable is named once as a whole, or bit by bit with no bit twice
set widest 1
foreach path $variables {
  set indices [lmap entry $bits($path) {lindex $entry 0}]
  if {"" in $indices} {
    if {[llength $indices] != 1} {
      fail "$path is named [llength $indices] times, once without a bit"
    }
    set top($path) ""
    continue
  }
  set indices [lsort -integer $indices]
  if {[llength [lsort -unique $indices]] != [llength $indices]} {
    fail "$path: the view names a bit twice"
  }
  set top($path) [lindex $indices end]
  if {$top($path) + 1 > $widest} {
    set widest [expr {$top($path) + 1}]
  }
}

# the RTL's register variables against the view's
if {$registers_file ne ""} {
  set source [open $registers_file]
  set listed {}
  foreach line [split [read $source] "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    if {![regexp {^[^/]+/(.+)$} $name -> name]} {
      fail "$registers_file: $name is not a register of a module"
    }
    dict set listed "reference.rtl.$name" 1
  }
  close $source
  if {[dict size $listed] == 0} {
    fail "$registers_file lists no register"
  }
  set missing {}
  dict for {path unused} $listed {
    if {![info exists bits($path)]} {
      lappend missing [string range $path 14 end]
    }
  }
  set extra [lmap path $variables {expr {[dict exists $listed $path] ? [continue] : [string range $path 14 end]}}]
  if {[llength $missing] > 0} {
    fail "[llength $missing] registers of the RTL have no bit in the view: [lrange [lsort $missing] 0 9]"
  }
  if {[llength $extra] > 0} {
    fail "[llength $extra] variables of the view are no register of the RTL: [lrange [lsort $extra] 0 9]"
  }
  puts "capture_deposit: every one of the RTL's [dict size $listed] register variables has a bit in the view"
}

# macros of the netlists under test
proc macros {file} {
  set found {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(fakeram_256x64|fakeregfile_128x64)\s+(\\\S+|\S+)\s*\(} $line -> cell name]} {
      lappend found [list $cell [string trimleft $name \\]]
    }
  }
  close $source
  return $found
}
set macro_list {}
foreach macro [macros $netlist] {
  lappend macro_list [list {} {*}$macro]
}
if {$slice_netlist ne ""} {
  set slice_macros [macros $slice_netlist]
  set source [open $netlist]
  set slices {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(?:gate_)?mapping_slice\s+(\S+)\s*\(} $line -> name]} {
      lappend slices $name
    }
  }
  close $source
  if {[llength $slices] == 0} {
    fail "$netlist instantiates no slice"
  }
  foreach slice $slices {
    foreach macro $slice_macros {
      lappend macro_list [list $slice {*}$macro]
    }
  }
}
if {[llength $macro_list] == 0} {
  fail "no macro in the netlists"
}

set out [open $output.new w]
puts $out "// generated by scripts/capture_deposit.tcl from $view"
puts $out "localparam int VIEW_CHAINS = [llength $chains];"
puts $out "localparam int VIEW_ELEMENTS = $count;"
puts $out "localparam int VIEW_VARIABLES = [llength $variables];"
puts $out "localparam int VIEW_MACROS = [llength $macro_list];"
puts $out "localparam int VIEW_CHAIN_ELEMENTS \[VIEW_CHAINS\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
puts $out "localparam string VIEW_KINDS = \"$kinds\";"
puts $out ""

# widths: a bit that the view does not name has no register in the netlist, and is deposited as
# unknown, so that a prediction that depends on it is unknown and fails
puts $out "task automatic view_check_widths();"
foreach path $variables {
  set named [llength $bits($path)]
  if {$top($path) eq ""} {
    puts $out "  if (\$bits($path) != 1) begin"
    puts $out "    \$error(\"%s has %0d bits in the RTL, the chain order view names it as one\", \"$path\", \$bits($path));"
    puts $out "    view_errors++;"
    puts $out "  end"
    continue
  }
  puts $out "  if (\$bits($path) <= $top($path)) begin"
  puts $out "    \$error(\"%s has %0d bits in the RTL, the chain order view names bit $top($path)\", \"$path\", \$bits($path));"
  puts $out "    view_errors++;"
  puts $out "  end else if (\$bits($path) != $named) begin"
  puts $out "    \$display(\"view: %s: $named of %0d bits named, the others deposited as unknown\", \"$path\", \$bits($path));"
  puts $out "    view_unnamed += \$bits($path) - $named;"
  puts $out "  end"
}
puts $out "endtask"
puts $out ""

# deposit
puts $out "task automatic view_deposit();"
puts $out "  logic \[$widest-1:0\] wide;"
foreach path $variables {
  if {$top($path) eq ""} {
    puts $out "  $path = type($path)'(view_loaded\[[lindex $bits($path) 0 1]\]);"
    continue
  }
  puts $out "  wide = 'x;"
  foreach entry $bits($path) {
    lassign $entry bit element
    puts $out "  wide\[$bit\] = view_loaded\[$element\];"
  }
  puts $out "  $path = type($path)'(wide);"
}
puts $out "endtask"
puts $out ""

# readback
puts $out "task automatic view_readback();"
puts $out "  logic \[$widest-1:0\] wide;"
foreach path $variables {
  if {$top($path) eq ""} {
    puts $out "  view_predicted\[[lindex $bits($path) 0 1]\] = $path;"
    continue
  }
  puts $out "  wide = $path;"
  foreach entry $bits($path) {
    lassign $entry bit element
    puts $out "  view_predicted\[$element\] = wide\[$bit\];"
  }
}
puts $out "endtask"
puts $out ""

# macros: the same read register value into the netlist's model and the reference's
puts $out "task automatic view_deposit_macros();"
puts $out "  logic \[63:0\] value;"
foreach macro $macro_list {
  lassign $macro slice cell name
  set port [expr {$cell eq "fakeram_256x64" ? "rd_out" : "rdata_out"}]
  set gate [expr {$slice eq "" ? "harness.dut.\\$name .$port" : "harness.dut.$slice.\\$name .$port"}]
  set rtl [expr {$slice eq "" ? "reference.rtl.[string map {/ .} $name].$port" : "reference.rtl.$slice.[string map {/ .} $name].$port"}]
  puts $out "  value = {\$urandom(), \$urandom()};"
  puts $out "  $gate = value;"
  puts $out "  $rtl = value;"
}
puts $out "endtask"
close $out
file rename -force $output.new $output
puts "capture_deposit: $count elements, [llength $variables] variables, [llength $macro_list] macros of $design to $output"
