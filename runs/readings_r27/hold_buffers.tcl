# Every hold buffer of the routed top (instances named hold<number>, as the place-and-route tool's
# hold repair names them), with its place, its chain, and the worst minimum-delay path through it in
# one mode at one corner: start, end, clocks, slack and the delay that the buffer adds.
# variables: those of load_top.tcl, RUN (R22 or R27) and OUT (a tab-separated file)

source [file join [file dirname [info script]] load_top.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# what a pin is, for grouping: port, slice pin, register file pin, register pin or other logic
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regexp {^([a-z_]+?)(_tdata|_tuser|_tvalid|_tready|\[|$)} $name -> prefix
    if {[regexp {^(s_desc_tready|m_desc_tready|m_log_tready|tdo_en|tdo|tms|tdi)$} $name]} {
      set prefix $name
    } elseif {[regexp {^(scan_in|scan_out|ring_in|ring_out)} $name -> group]} {
      set prefix $group
    }
    return "port $prefix"
  }
  set inst [get_property $pin instance]
  set cell [get_property $inst ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {$cell eq "mapping_slice"} {
    regexp {^([a-z]+_?[a-z]*)} $port -> prefix
    return "slice $prefix"
  }
  if {$cell eq "fakeregfile_128x64"} {
    regexp {^([a-z_]+)} $port -> prefix
    return "regfile $prefix"
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $cell -> family]} {
    return "register $family/$port"
  }
  return "logic $cell/$port"
}

set file [open $::env(OUT) w]
puts $file [join {run mode name cell x_um y_um head position next start_kind start end_kind end \
  launch capture slack_ps delay_ps fanout_ends} \t]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr count
  set name [$inst getName]
  lassign [$inst getLocation] x y

  # chain: walk back through hold buffers to the head, and note the next hold buffer downstream
  set head $inst
  set position 0
  while {1} {
    set driver ""
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    set head $driver
    incr position
  }
  set next {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
      lappend next [[$iterm getInst] getName]
    }
  }

  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only]
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $file [join [list $::env(RUN) $mode $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$head getName] $position [join $next ,] - - - - - - - - [llength $ends]] \t]
    continue
  }
  # the delay that the buffer adds: from its input to the next pin on the path, so its output wire too
  set points [get_property $path_end points]
  set delay ""
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    if {[get_full_name [get_property [lindex $points $i] pin]] eq "$name/A"} {
      set delay [expr {[get_property [lindex $points [expr {$i + 2}]] arrival] - [get_property [lindex $points $i] arrival]}]
      break
    }
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  puts $file [join [list $::env(RUN) $mode $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$head getName] $position [join $next ,] \
    [pin_kind $start] [get_full_name $start] [pin_kind $end] [get_full_name $end] \
    [expr {$launch eq "" ? "-" : [get_full_name $launch]}] [expr {$capture eq "" ? "-" : [get_full_name $capture]}] \
    [format %.2f [get_property $path_end slack]] [format %.2f $delay] [llength $ends]] \t]
}
close $file
puts "$count hold buffers written to $::env(OUT)"
