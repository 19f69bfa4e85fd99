# Clock arrivals (early and late, rising) at the register branch's root, at its last pad and at the
# root nets of the gated branches, at one corner in one mode, to split the top registers' latency into
# the part shared by every register and the part below the register tree's root.
# variables: those of load_top.tcl and RUN

source [file join [file dirname [info script]] load_top.tcl]
set block [ord::get_db_block]
set pads [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_registers_pad* [$inst getName]] ? [$inst getName] : [continue]}}]]
# the pad that drives the tree: the one whose output net has more than one load
set last ""
foreach pad $pads {
  set loads 0
  foreach iterm [[[[$block findInst $pad] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 1} { set last $pad }
}
foreach pin [list clock_registers/A clock_registers/Y $last/Y] {
  puts [format "%s %s %-34s early %7.2f late %7.2f ps" $::env(RUN) $::env(CORNER) $pin \
    [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
}
set net [[[$block findInst $last] findITerm Y] getNet]
puts "$::env(RUN) tree root net [$net getName]: [llength [$net getITerms]] pins"
