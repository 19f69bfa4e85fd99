# The top's own clk registers at one corner: each one's clock arrival (early and late, rising), the
# clock gate whose branch it hangs on and its leaf buffer; and each scan link that ends at a scan
# input of such a register: where it starts (walked back through buffers) and how many hold buffers
# lie on it.
# variables: those of load_top.tcl, RUN, OUT_REGISTERS, OUT_LINKS and OUT_TREE (tab-separated files)

source [file join [file dirname [info script]] load_top.tcl]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the clock gate above a clock pin, and the cell that drives the pin
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set gate none
  set ::ancestry {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    lappend ::ancestry [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate eq "none"} {
      set gate [$inst getName]
      set input [$inst findITerm CLK]
      set net [$input getNet]
      continue
    }
    if {[string match clock_registers* [$inst getName]] || [string match clock_trunk* [$inst getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  list $gate $leaf
}

proc arrival {pin kind} {
  set value [get_property [get_pins $pin] $kind]
  expr {$value eq "" ? "-" : [format %.2f $value]}
}

set registers [open $::env(OUT_REGISTERS) w]
set links [open $::env(OUT_LINKS) w]
puts $registers [join {run register cell clock early_ps late_ps gate leaf ancestry} \t]
set tree_cells [dict create]
puts $links [join {run register source source_cell hold_buffers other_buffers} \t]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DLL|DHL)} $cell] || [string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set name [$inst getName]
  set clocks [get_property [get_pins $name/CLK] clocks]
  set clock [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : "-"}]
  lassign [clock_branch $clock_pin] gate leaf
  puts $registers [join [list $::env(RUN) $name $cell $clock [arrival $name/CLK arrival_min_rise] \
    [arrival $name/CLK arrival_max_rise] $gate $leaf [join $::ancestry ,]] \t]
  foreach cell_name $::ancestry {
    dict set tree_cells $cell_name 1
  }

  set scan_pin [$inst findITerm SI]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
  set holds 0
  set others 0
  set net [$scan_pin getNet]
  set source "-"
  set source_cell "-"
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      set source_cell port
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {^hold[0-9]+$} [$driver_inst getName]]} {
      incr holds
    } elseif {[is_buffer $driver_inst]} {
      incr others
    } else {
      set source [$driver_inst getName]/[[$driver getMTerm] getName]
      set source_cell [[$driver_inst getMaster] getName]
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  puts $links [join [list $::env(RUN) $name $source $source_cell $holds $others] \t]
}
close $registers
close $links

# early and late arrival at the output of every clock tree cell above a register
set tree [open $::env(OUT_TREE) w]
puts $tree [join {run cell master output early_ps late_ps x_um y_um} \t]
foreach cell_name [dict keys $tree_cells] {
  set inst [$block findInst $cell_name]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts $tree [join [list $::env(RUN) $cell_name [[$inst getMaster] getName] $output \
    [arrival $cell_name/$output arrival_min_rise] [arrival $cell_name/$output arrival_max_rise] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \t]
}
close $tree
