# The scratch route of revision B held its changed nets to the LEF's spacing only, so they are
# measured here against the spacing that each clock net's non-default rule sets.
# variables: KIT_TECH_LEF, KIT_CELL_LEFS, KIT_SRAM_LEFS (the slice's abstract included),
# SPACING_DEF, SPACING_NETS (one changed net a line) and SPACING_REPORT

# clock wires farther than this from every changed shape are not measured
set window_um 5.0

proc fail_check {report text} {
  puts $report "ERROR: $text"
  puts $report "clock spacing: FAIL (the check could not run)"
  close $report
  puts "ERROR: $text"
  exit 1
}

set report [open $::env(SPACING_REPORT) w]
if {[catch {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
    read_lef $lef
  }
  read_def $::env(SPACING_DEF)
} message]} {
  fail_check $report "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail_check $report "no design in $::env(SPACING_DEF)"
}
set units [$block getDefUnits]

set handle [open $::env(SPACING_NETS)]
set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
if {![llength $names]} {
  fail_check $report "$::env(SPACING_NETS) names no net"
}

# each routing-layer box of a wire: segments and patches as drawn, vias as their enclosures
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $boxes
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }

  # Patches (RECT in the DEF) are not among the path shapes. The decoder gives each patch's layer,
  # and the wire's own entries its point and offsets, in the same order.
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  set patches {}
  set x ""
  set y ""
  for {set i 0} {$i < [$wire length]} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      4 { set x [$wire getData $i] }
      5 { set y [$wire getData $i] }
      14 {
        lappend patches [list [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
                           [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
      }
    }
  }
  if {[llength $patches] != [llength $layers]} {
    error "net [$net getName]: [llength $layers] patches decoded, [llength $patches] read"
  }
  foreach layer $layers patch $patches {
    lappend boxes [list $layer {*}$patch]
  }
  return $boxes
}

# edge to edge, corner to corner where the boxes do not face each other; 0 where they touch
proc spacing {a b} {
  lassign $a al ab ar at
  lassign $b bl bb br bt
  set dx [expr {max(0, max($al, $bl) - min($ar, $br))}]
  set dy [expr {max(0, max($ab, $bb) - min($at, $bt))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc um {value} {
  return [format %.4f [expr {$value / double($::units)}]]
}

# changed nets
set changed [dict create]
set bounds [dict create]
set without_wire {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail_check $report "changed net $name is not in $::env(SPACING_DEF)"
  }
  if {[$net getSigType] eq "CLOCK"} {
    fail_check $report "changed net $name is a clock net"
  }
  set boxes [wire_boxes $net]
  if {![llength $boxes]} {
    lappend without_wire $name
    continue
  }
  foreach box $boxes {
    lassign $box layer l b r t
    dict lappend changed $layer [list $l $b $r $t $name]
    if {[dict exists $bounds $layer]} {
      lassign [dict get $bounds $layer] bl bb br bt
      dict set bounds $layer [list [expr {min($l, $bl)}] [expr {min($b, $bb)}] [expr {max($r, $br)}] [expr {max($t, $bt)}]]
    } else {
      dict set bounds $layer [list $l $b $r $t]
    }
  }
}
if {![dict size $changed]} {
  fail_check $report "no changed net has a wire"
}

# the clock rule: the spacing that each clock net's own non-default rule sets on each layer
set tech [[ord::get_db] getTech]
set rule_spacing [dict create]
set widest [dict create]
set clock_nets {}
set without_rule 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq ""} {
    incr without_rule
    continue
  }
  if {[dict exists $rule_spacing [$rule getName]]} {
    continue
  }
  dict set rule_spacing [$rule getName] {}
  foreach tech_layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $tech_layer]
    if {$layer_rule eq "NULL" || $layer_rule eq "" || [$layer_rule getSpacing] == 0} {
      continue
    }
    set layer [$tech_layer getName]
    dict set rule_spacing [$rule getName] $layer [$layer_rule getSpacing]
    if {![dict exists $widest $layer] || [$layer_rule getSpacing] > [dict get $widest $layer]} {
      dict set widest $layer [$layer_rule getSpacing]
    }
  }
}
if {![dict size $rule_spacing]} {
  fail_check $report "the layout gives its clock nets no non-default rule"
}

# clock wires near the changed shapes, each with the spacing that its net's rule sets on its layer
set window [expr {round($window_um * $units)}]
set clock_boxes [dict create]
foreach net $clock_nets {
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" || $rule eq "" ? "none" : [$rule getName]}]
  foreach box [wire_boxes $net] {
    lassign $box layer l b r t
    if {![dict exists $bounds $layer]} {
      continue
    }
    lassign [dict get $bounds $layer] bl bb br bt
    if {$r < $bl - $window || $l > $br + $window || $t < $bb - $window || $b > $bt + $window} {
      continue
    }
    set own 0
    if {$rule_name ne "none" && [dict exists $rule_spacing $rule_name $layer]} {
      set own [dict get $rule_spacing $rule_name $layer]
    }
    dict lappend clock_boxes $layer [list $l $b $r $t [$net getName] $rule_name $own]
  }
}

puts $report "clock spacing of revision B's changed nets, $::env(SPACING_DEF)"
puts $report "changed nets ([llength $names], from $::env(SPACING_NETS)): [join $names {, }]"
if {[llength $without_wire]} {
  puts $report "changed nets without a wire: [join $without_wire {, }]"
}
puts $report "clock nets: [llength $clock_nets], $without_rule of them without a non-default rule"
dict for {name layers} $rule_spacing {
  puts $report "rule $name: [join [lmap {layer value} $layers {format "%s %s um" $layer [um $value]}] {, }]"
}
puts $report "Each changed shape (wire, patch and via enclosure, as drawn) is measured edge to edge against every clock"
puts $report "wire within $window_um um. A clock wire whose net's rule sets a spacing on its layer is held to it; one"
puts $report "without (no rule, or none on that layer) is listed where it is closer than the widest rule on the layer."
puts $report ""
puts $report [format "%-6s %7s %8s %8s %7s  %-40s  %s" layer shapes "LEF um" "rule um" clocks \
                "smallest, clock nets with the rule" "smallest, clock nets without it"]

set close_pairs {}
set beside_pairs {}
foreach layer [lsort [dict keys $changed]] {
  set lef_spacing [[$tech findLayer $layer] getSpacing]
  set double [expr {[dict exists $widest $layer] ? [dict get $widest $layer] : 0}]
  set candidates [expr {[dict exists $clock_boxes $layer] ? [dict get $clock_boxes $layer] : {}}]
  set smallest [dict create ruled "" ruleless ""]
  set nearest [dict create ruled "" ruleless ""]
  foreach mine [dict get $changed $layer] {
    foreach theirs $candidates {
      lassign $theirs l b r t clock rule_name own
      set distance [spacing [lrange $mine 0 3] [list $l $b $r $t]]
      set class [expr {$own > 0 ? "ruled" : "ruleless"}]
      if {[dict get $smallest $class] eq "" || $distance < [dict get $smallest $class]} {
        dict set smallest $class $distance
        dict set nearest $class $clock
      }
      set line [format "%s %s (%s %s %s %s) to clock net %s, rule %s (%s %s %s %s): %s um" $layer [lindex $mine 4] \
                  {*}[lmap v [lrange $mine 0 3] {um $v}] $clock $rule_name {*}[lmap v [list $l $b $r $t] {um $v}] [um $distance]]
      if {$own > 0 && $distance < $own} {
        lappend close_pairs "TOO CLOSE: $line, rule [um $own] um"
      } elseif {$own == 0 && $distance < $double} {
        lappend beside_pairs "beside a clock net without the rule: $line, widest rule [um $double] um"
      }
    }
  }
  set figures {}
  foreach class {ruled ruleless} {
    lappend figures [expr {[dict get $smallest $class] eq "" ? "none within $window_um um" \
                             : "[um [dict get $smallest $class]] ([dict get $nearest $class])"}]
  }
  puts $report [format "%-6s %7d %8s %8s %7d  %-40s  %s" $layer [llength [dict get $changed $layer]] [um $lef_spacing] \
                  [if {$double} {um $double} else {string cat none}] [llength $candidates] {*}$figures]
}
puts $report ""
foreach line [concat $close_pairs $beside_pairs] {
  puts $report $line
}
puts $report "pairs closer than the clock net's rule: [llength $close_pairs]; closer than the widest rule to a clock net\
  without it: [llength $beside_pairs]"
if {[llength $close_pairs]} {
  puts $report "clock spacing: FAIL, [llength $close_pairs] pairs closer than the clock net's rule"
  close $report
  exit 1
}
puts $report "clock spacing: PASS, no changed shape closer to a clock wire than its net's rule"
close $report
