# Traces every scan chain of a gate-level netlist from scan_in[k] to scan_out[k], through buffers,
# inverters, scan registers, lockup latches and, at the top, through the chains of hardened blocks
# whose netlists are given too. Writes one line a chain with its length in shift cycles and its
# inversion, then the chain's elements in order, for the scan shift simulation to check against.
# A second file (OUTPUT's name with .elements) gives every element on a line of its own: chain,
# position from scan_in, kind, the clock port that clocks it (traced back through buffers, inverters
# and clock gates, and out of the hardened blocks), the inversion from scan_in to its data input, and
# its name. The simulation loads chosen values into named registers and predicts the unload from it.
#
# The length counts the shift clock's rising edges from a bit driven a quarter period after one
# rising edge to the sample taken three quarters into a later period, with every clock pin on the
# one shift clock: a rising-edge register takes a bit on the next rising edge, a falling-edge
# register on the next falling edge, and a latch passes it while it is open, holding the old bit
# when it closes on the edge that changes its input.
#
# usage: tclsh scripts/scan_chains.tcl OUTPUT TOP CHAINS NETLIST...

lassign $argv output top chain_count
set netlists [lrange $argv 3 end]
if {$output eq "" || $top eq "" || ![string is integer -strict $chain_count] || [llength $netlists] == 0} {
  puts stderr "usage: scan_chains.tcl OUTPUT TOP CHAINS NETLIST..."
  exit 1
}

proc fail {text} {
  puts stderr "scan_chains: $text"
  exit 1
}

# a net's name without the escape of an escaped identifier
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# the bits of a connection, most significant first: a name, a bit, a range, or a concatenation
proc connection_bits {module text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[connection_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^([^\s\[]+)\s*\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {$i != $low + $step} {incr i $step} {
      lappend bits "[net_name $name]\[$i\]"
    }
    return $bits
  }
  set name [net_name $text]
  if {[dict exists $::widths $module $name]} {
    lassign [dict get $::widths $module $name] high low
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {$i != $low + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list [regsub -all {\s+} $name ""]]
}

# modules: ports with their direction and range, instances with their pins, aliases from assigns
set modules {}
set widths {}
set directions {}
set cells {}
set pins {}
set aliases {}
foreach file $netlists {
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all {//[^\n]*} $text "" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regsub {^endmodule\s*} $statement "" statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module (\S+?)\s*\(} $statement -> name]} {
      set module $name
      lappend modules $module
      dict set cells $module {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$} $statement -> kind high low names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$high ne ""} {
          dict set widths $module $name [list $high $low]
        }
        if {$kind ne "wire"} {
          dict set directions $module $name $kind
        }
      }
      continue
    }
    if {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
      foreach a [connection_bits $module $left] b [connection_bits $module $right] {
        dict lappend aliases $module [list $a $b]
      }
      continue
    }
    if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell name body]} {
      set name [net_name $name]
      dict set cells $module $name $cell
      dict set pins $module $name {}
      foreach {whole pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $module $name $pin [connection_bits $module $connection]
      }
      continue
    }
    fail "$file: statement not understood in $module: [string range $statement 0 80]"
  }
}
if {$top ni $modules} {
  fail "no module $top in [join $netlists]"
}

# net aliases joined by assigns, each net named by one representative
proc find {module net} {
  while {[dict exists $::parent $module $net] && [dict get $::parent $module $net] ne $net} {
    set net [dict get $::parent $module $net]
  }
  return $net
}
set parent {}
dict for {module pairs} $aliases {
  foreach pair $pairs {
    lassign $pair a b
    set ra [find $module $a]
    set rb [find $module $b]
    if {$ra ne $rb} {
      dict set parent $module $ra $rb
    }
  }
}

# the loads of each net, per module: instance and pin (with the bit for a bus pin)
array set loads {}
set output_pins {Y QN Q GCLK CON SN H L rd_out rdata_out}
foreach module $modules {
  dict for {inst cell} [dict get $cells $module] {
    if {$cell in $modules} {
      set inputs {}
      dict for {port direction} [dict get $directions $cell] {
        if {$direction eq "input"} {
          lappend inputs $port
        }
      }
    }
    dict for {pin bits} [dict get $pins $module $inst] {
      if {$cell in $modules} {
        if {$pin ni $inputs} {
          continue
        }
      } elseif {$pin in $output_pins} {
        continue
      }
      set count [llength $bits]
      set index [expr {$count - 1}]
      foreach bit $bits {
        lappend ::loads($module,[find $module $bit]) [list $inst $pin $index]
        incr index -1
      }
    }
  }
}

# the driver of each net, per module, among the cells' outputs, and the input ports by net
array set drivers {}
array set input_ports {}
foreach module $modules {
  dict for {inst cell} [dict get $cells $module] {
    if {$cell in $modules} {
      continue
    }
    dict for {pin bits} [dict get $pins $module $inst] {
      if {$pin in $output_pins && [llength $bits] == 1} {
        set drivers($module,[find $module [lindex $bits 0]]) [list $inst $pin]
      }
    }
  }
  if {[dict exists $directions $module]} {
    dict for {port direction} [dict get $directions $module] {
      if {$direction eq "input" && ![dict exists $widths $module $port]} {
        set input_ports($module,[find $module $port]) $port
      }
    }
  }
}

# the clock port of the top that drives a clock net, through buffers, inverters and clock gates and out
# of the hardened blocks; context is the list of {module instance} from the top down to module
proc clock_port {context module net element} {
  set inverted 0
  set start $net
  for {set step 0} {$step < 1000} {incr step} {
    set net [find $module $net]
    if {[info exists ::input_ports($module,$net)]} {
      set port $::input_ports($module,$net)
      if {[llength $context] == 0} {
        if {$inverted} {
          fail "the clock of $element comes inverted from port $port"
        }
        return $port
      }
      lassign [lindex $context end] parent inst
      set context [lrange $context 0 end-1]
      set net [pin_net $parent $inst $port]
      set module $parent
      continue
    }
    if {![info exists ::drivers($module,$net)]} {
      fail "the clock of $element: net $net of $module has no driver that the trace follows"
    }
    lassign $::drivers($module,$net) inst pin
    set cell [dict get $::cells $module $inst]
    switch -regexp -- $cell {
      {^(BUF|HB)} {
        set net [pin_net $module $inst A]
      }
      {^(INV|CKINV)} {
        set net [pin_net $module $inst A]
        set inverted [expr {!$inverted}]
      }
      {^ICG} {
        set net [pin_net $module $inst CLK]
      }
      default {
        fail "the clock of $element: net $net of $module is driven by $cell $inst"
      }
    }
  }
  fail "the clock of $element from $start does not reach a port"
}

proc pin_net {module inst pin {index 0}} {
  set bits [dict get $::pins $module $inst $pin]
  find $module [lindex $bits end-$index]
}

proc net_loads {module net} {
  if {[info exists ::loads($module,$net)]} {
    return $::loads($module,$net)
  }
  return {}
}

# the next link of a chain from a net: the one scan or latch input, hardened block's scan input,
# or the chain's scan_out port, reached through buffers and inverters
proc next_links {module net end_net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq $end_net} {
      lappend found [list end "" $inverted $net]
    }
    foreach load [net_loads $module $net] {
      lassign $load inst pin index
      set cell [dict get $::cells $module $inst]
      if {$cell in $::modules} {
        if {$pin eq "scan_in"} {
          lappend found [list block $inst $inverted $index]
        }
        continue
      }
      switch -regexp -- $cell {
        {^SDF[HL]x} {
          if {$pin eq "SI"} {
            lappend found [list register $inst $inverted ""]
          }
        }
        {^D[HL]Lx} {
          if {$pin eq "D"} {
            lappend found [list latch $inst $inverted ""]
          }
        }
        {^(BUF|HB)} {
          set next [pin_net $module $inst Y]
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue [list $next $inverted]
          }
        }
        {^INV} {
          set next [pin_net $module $inst Y]
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue [list $next [expr {!$inverted}]]
          }
        }
      }
    }
  }
  return $found
}

# the elements of chain k of a module, each {kind instance clock}, and its inversion; the details of
# each element ({clock port, inversion from the top's scan_in to its data input}) are appended to the
# global list details, with base the inversion from the top's scan_in to this chain's scan_in
proc trace_chain {module k prefix {base 0} {context {}}} {
  set start [find $module "scan_in\[$k\]"]
  set end_net [find $module "scan_out\[$k\]"]
  set net $start
  set elements {}
  set inversion 0
  while {1} {
    set links [next_links $module $net $end_net]
    if {[llength $links] != 1} {
      fail "$module chain $k: [llength $links] continuations after [llength $elements] elements at net $net ([join [lmap link $links {lrange $link 0 1}] {, }])"
    }
    lassign [lindex $links 0] kind inst inverted extra
    set inversion [expr {$inversion ^ $inverted}]
    switch $kind {
      end {
        return [list $elements $inversion]
      }
      block {
        set block [dict get $::cells $module $inst]
        lassign [trace_chain $block $extra "$prefix$inst/" [expr {$base ^ $inversion}] \
          [concat $context [list [list $module $inst]]]] inner inner_inversion
        lappend elements {*}$inner
        set inversion [expr {$inversion ^ $inner_inversion}]
        set net [pin_net $module $inst scan_out $extra]
      }
      register {
        set cell [dict get $::cells $module $inst]
        set edge [expr {[string match SDFL* $cell] ? "falling" : "rising"}]
        lappend elements [list $edge $prefix$inst [pin_net $module $inst CLK]]
        lappend ::details [list [clock_port $context $module [pin_net $module $inst CLK] $prefix$inst] \
          [expr {$base ^ $inversion}]]
        set inversion [expr {!$inversion}]
        set net [pin_net $module $inst QN]
      }
      latch {
        set cell [dict get $::cells $module $inst]
        set kind [expr {[string match DLL* $cell] ? "latch_low" : "latch_high"}]
        lappend elements [list $kind $prefix$inst [pin_net $module $inst CLK]]
        lappend ::details [list [clock_port $context $module [pin_net $module $inst CLK] $prefix$inst] \
          [expr {$base ^ $inversion}]]
        set net [pin_net $module $inst Q]
      }
    }
    if {[llength $elements] > 1000000} {
      fail "$module chain $k does not end"
    }
  }
}

# shift cycles of a chain, in half periods: rising edges at even times, falling edges at odd ones;
# the time at which each element takes a bit is appended to the global list element_times
proc chain_cycles {elements} {
  set ::element_times {}
  set time 0.5
  foreach element $elements {
    set kind [lindex $element 0]
    set whole [expr {floor($time)}]
    set exact [expr {$whole == $time}]
    set odd [expr {int($whole) % 2 == 1}]
    switch $kind {
      rising {
        set time [expr {$odd ? $whole + 1 : $whole + 2}]
      }
      falling {
        set time [expr {$odd ? $whole + 2 : $whole + 1}]
      }
      latch_low {
        if {$exact && !$odd} {
          set time [expr {$time + 1}]
        } elseif {!$odd} {
          set time [expr {$whole + 1}]
        }
      }
      latch_high {
        if {$exact && $odd} {
          set time [expr {$time + 1}]
        } elseif {$odd} {
          set time [expr {$whole + 1}]
        }
      }
    }
    lappend ::element_times $time
  }
  expr {int(ceil(($time - 1.5) / 2.0))}
}

set out [open $output.new w]
set element_file [open [file rootname $output].elements.new w]
set summary {}
set table_lines {}
for {set k 0} {$k < $chain_count} {incr k} {
  set details {}
  lassign [trace_chain $top $k ""] elements inversion
  if {[llength $details] != [llength $elements]} {
    fail "chain $k: [llength $elements] elements, [llength $details] with a clock and an inversion"
  }
  set cycles [chain_cycles $elements]
  # shift position of each element: after shift cycle n, an element at position P holds the bit that
  # scan_in presented in shift cycle n - P (a bit presented a quarter period after a rising edge); the
  # last element stands at the chain's length, and the positions rise by 0 or 1 from one element to
  # the next. Where several elements stand at one position, only the last of them passes what it
  # holds towards scan_out; the bits of the others are overwritten before they are passed on.
  set index 0
  set previous 0
  foreach element $elements detail $details time $element_times {
    lassign $element kind name
    lassign $detail port element_inversion
    set position [expr {int(floor($time / 2.0))}]
    if {$position < $previous || $position > $previous + 1} {
      fail "chain $k: element $index ($name) at shift position $position after $previous"
    }
    set previous $position
    puts $element_file "$k $index $position $kind $port $element_inversion $name"
    incr index
  }
  if {$previous != $cycles} {
    fail "chain $k: the last element at shift position $previous, the chain has $cycles cycles"
  }
  set registers [llength [lsearch -all -regexp -index 0 $elements {^(rising|falling)$}]]
  set latches [llength [lsearch -all -regexp -index 0 $elements {^latch}]]
  puts $out "chain $k cycles $cycles inversion $inversion registers $registers latches $latches"
  lappend summary $cycles
  lappend table_lines "$k $cycles $inversion"
  foreach element $elements {
    puts $out "  [join $element { }]"
  }
}
close $out
close $element_file
file rename -force $output.new $output
file rename -force [file rootname $output].elements.new [file rootname $output].elements

# the chain table that the simulation reads: chain, cycles, inversion
set table [open [file rootname $output].table w]
puts $table [join $table_lines "\n"]
close $table
puts "scan_chains: $chain_count chains of $top, [tcl::mathfunc::min {*}$summary] to [tcl::mathfunc::max {*}$summary] cycles"
