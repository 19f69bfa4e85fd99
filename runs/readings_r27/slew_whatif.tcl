# What-if, in a scratch session that writes nothing: the clock slew at the input of a gated branch's
# root buffer at one corner, as built and with the clock gate or the root buffer given another
# cell, the routed parasitics kept; and the spare cells within a distance of the gate.
# variables: those of load_top.tcl, RUN, BUFFER, GATE_CELLS and ROOT_CELLS (cells to try), REACH (um)

source [file join [file dirname [info script]] load_top.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$block findInst $::env(BUFFER)]
set net [[$buffer findITerm A] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
set gate_name [$gate getName]
set gate_cell [[$gate getMaster] getName]
set root_cell [[$buffer getMaster] getName]

proc report {label} {
  set pin [get_pins $::env(BUFFER)/A]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $::env(BUFFER)/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise])}]
  }
  puts [format "%s %s %-40s slew at %s/A %.1f ps, at the root buffer's loads up to %.1f ps" \
    $::env(RUN) $::env(CORNER) $label $::env(BUFFER) $slew $worst]
}

report "as built ($gate_cell, $root_cell)"
foreach cell $::env(GATE_CELLS) {
  replace_cell [get_cells $gate_name] $cell
  report "gate as $cell"
}
replace_cell [get_cells $gate_name] $gate_cell
foreach cell $::env(ROOT_CELLS) {
  replace_cell [get_cells $::env(BUFFER)] $cell
  report "root buffer as $cell"
}
replace_cell [get_cells $::env(BUFFER)] $root_cell

# spare cells near the gate
lassign [$gate getLocation] gx gy
set near {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $gx, $y - $gy) / $dbu}]
  if {$distance <= $::env(REACH)} {
    lappend near [format "%s(%s,%.1f um)" [$inst getName] [[$inst getMaster] getName] $distance]
  }
}
puts "$::env(RUN) spare cells within $::env(REACH) um of $gate_name: [llength $near] $near"
