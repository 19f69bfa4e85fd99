# One gated branch of the top's register tree at one corner: the net into a named clock buffer, the
# clock gate that drives it and everything below, net by net, with the driver, fanout, routed wire
# length, the box of the sinks and the worst clock slew at the loads; then the nets above the gate up
# to the register branch's pads.
# variables: those of load_top.tcl, RUN and BUFFER (the instance whose input pin the slew was read at)

source [file join [file dirname [info script]] load_top.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slew {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} { return - }
  format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc describe {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [[$driver getInst] getLocation] dx dy
  puts [format "%s %s net %s: driver %s (%s) at %s %s um, output slew %s ps, %d loads, routed wire %s um, loads within x %s..%s y %s..%s um" \
    $::env(RUN) $::env(CORNER) [$net getName] [pin_name $driver] [[[$driver getInst] getMaster] getName] [um $dx] [um $dy] \
    [slew $driver] [llength $loads] [um $length] \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
  set kinds [dict create]
  foreach iterm $loads {
    dict incr kinds [[[$iterm getInst] getMaster] getName]
  }
  puts "    load cells: $kinds"
  set worst {0 -}
  foreach iterm $loads {
    set value [slew $iterm]
    if {$value ne "-" && $value > [lindex $worst 0]} { set worst [list $value [pin_name $iterm]] }
  }
  puts "    worst load slew [lindex $worst 0] ps at [lindex $worst 1]"
  return $loads
}

set buffer [$block findInst $::env(BUFFER)]
if {$buffer eq "NULL"} {
  error "no instance $::env(BUFFER)"
}
set gate_net [[$buffer findITerm A] getNet]
set gate ""
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
puts "$::env(RUN) $::env(CORNER) gate [$gate getName] ([[$gate getMaster] getName]), slew at its CLK [slew [$gate findITerm CLK]] ps"

# down from the gate
set queue [list $gate_net]
set sinks 0
set spares 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [describe $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      incr sinks
      if {[string match spare_* [$inst getName]]} { incr spares }
    }
  }
}
puts "$::env(RUN) $::env(CORNER) branch sinks: $sinks, of them spare registers: $spares"

# up from the gate to the pads
set net [[$gate findITerm CLK] getNet]
while {$net ne "NULL"} {
  describe $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [string match clock_registers_pad* [$driver getName]]} break
  set net [[$driver findITerm A] getNet]
}
