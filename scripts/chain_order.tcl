# The hand-off's scan chain order of one level, from the chain trace that scan_chains.tcl writes.
# Fails on a line of the trace that it does not read, on element counts that differ from the chain's
# own, and on a chain count other than the one given.
#
# usage: tclsh scripts/chain_order.tcl TRACE DESIGN CHAINS OUTPUT

lassign $argv trace design chain_count output
if {[llength $argv] != 4 || ![string is integer -strict $chain_count]} {
  puts stderr "usage: chain_order.tcl TRACE DESIGN CHAINS OUTPUT"
  exit 1
}

proc fail {text} {
  puts stderr "chain_order: $text"
  exit 1
}

# chains of the trace
set element_kinds {rising falling latch_low latch_high}
set source [open $trace]
set chains {}
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) cycles (\d+) inversion ([01]) registers (\d+) latches (\d+)$} $line -> k cycles inversion registers latches]} {
    if {$k != [llength $chains]} {
      fail "$trace:$number: chain $k out of order"
    }
    lappend chains [dict create cycles $cycles inversion $inversion registers $registers latches $latches]
    set elements($k) {}
    continue
  }
  set fields [split [string trim $line] " "]
  if {[string match "  ?*" $line] && [llength $fields] == 3 && [lindex $fields 0] in $element_kinds
      && [llength $chains] > 0} {
    lappend elements([expr {[llength $chains] - 1}]) $fields
    continue
  }
  fail "$trace:$number: line not understood: [string range $line 0 80]"
}
close $source
if {[llength $chains] != $chain_count} {
  fail "$trace holds [llength $chains] chains, not $chain_count"
}

# element kinds as the hand-off names them
set kinds {
  rising "register rising"
  falling "register falling"
  latch_low "lockup_latch low"
  latch_high "lockup_latch high"
}

set out [open $output.new w]
puts $out "# scan chains of $design in shift order, traced on its routed netlist"
puts $out "# chain: index, scan input port, scan output port, length in shift cycles, registers, lockup latches,"
puts $out "#   inversion of scan_out against scan_in (1: the chain inverts)"
puts $out "# element: position from scan_in, kind, active clock edge of a register or the clock level at which"
puts $out "#   a lockup latch is open, instance, net at its clock pin"
puts $out "design $design chains $chain_count"
set k 0
foreach chain $chains {
  set registers [llength [lsearch -all -regexp -index 0 $elements($k) {^(rising|falling)$}]]
  set latches [llength [lsearch -all -regexp -index 0 $elements($k) {^latch}]]
  if {$registers != [dict get $chain registers] || $latches != [dict get $chain latches]} {
    fail "chain $k lists $registers registers and $latches latches, its header [dict get $chain registers] and [dict get $chain latches]"
  }
  if {$registers == 0} {
    fail "chain $k holds no register"
  }
  puts $out [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d registers %d lockup_latches %d inversion %d" \
    $k $k $k [dict get $chain cycles] $registers $latches [dict get $chain inversion]]
  set position 0
  foreach element $elements($k) {
    lassign $element kind inst clock
    puts $out "  [incr position] [dict get $kinds $kind] $inst $clock"
  }
  incr k
}
close $out
file rename -force $output.new $output
puts "chain_order: $chain_count chains of $design to $output"
