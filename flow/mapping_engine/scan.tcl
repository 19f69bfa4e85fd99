# scan chains of the top, stitched by a first global placement
# Chain k enters at scan_in[k], runs through its slice's chain, which ends on the slice's own lockup
# latch, then through a segment of the top's registers, and ends on a rising-edge clk register near
# its scan_out port. The top's registers are parted into segments of equal length from west to east,
# in the order of the slices' scan_out pins. Within a segment the registers of tck come first, then
# those of ring_clk, then those of clk, each group with its falling-edge registers ahead of its
# rising-edge ones and ordered from north to south. Where the clock changes after a rising-edge
# register, a lockup latch on that register's clock holds its bit for half a period; a falling-edge
# register already launches half a period before the next rising edge.

proc register_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

# the output net of a chain element, made if the element drives nothing yet
proc chain_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set domain_order {tck ring_clk clk}
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_register $inst]} {
    set clock [register_clock $inst]
    if {$clock ni $domain_order} {
      error "[$inst getName] is on clock $clock, which no chain segment takes"
    }
    set falling [regexp {^SDFL} [[$inst getMaster] getName]]
    lappend registers [list {*}[inst_center $inst] $clock $falling $inst]
  }
}

# the chains in the order of their slices' scan_out pins, west to east
set chains {}
for {set k 0} {$k < 32} {incr k} {
  set iterm [[$block findInst u_slice[expr {$k / 8}]] findITerm "scan_out\[[expr {$k % 8}]\]"]
  lassign [$iterm getAvgXY] found x y
  lappend chains [list $x $k $iterm]
}
set chains [lsort -integer -index 0 $chains]

# equal segments by x; a segment without a rising-edge clk register takes the nearest one from its
# neighbours in exchange for its own westmost register
set registers [lsort -integer -index 0 $registers]
set total [llength $registers]
set segments {}
for {set s 0} {$s < 32} {incr s} {
  lappend segments [lrange $registers [expr {$s * $total / 32}] [expr {($s + 1) * $total / 32 - 1}]]
}
for {set s 0} {$s < 32} {incr s} {
  if {[lsearch -exact -index 2 [lsearch -all -inline -exact -index 3 [lindex $segments $s] 0] clk] >= 0} {
    continue
  }
  set centre [lindex [lindex $segments $s] end 0]
  set best ""
  for {set t 0} {$t < 32} {incr t} {
    foreach register [lindex $segments $t] {
      lassign $register x y clock falling
      if {$t != $s && $clock eq "clk" && !$falling && ($best eq "" || abs($x - $centre) < abs([lindex $best 1 0] - $centre))} {
        set best [list $t $register]
      }
    }
  }
  lassign $best t register
  set given [lindex $segments $s 0]
  lset segments $t [lreplace [lindex $segments $t] [lsearch -exact [lindex $segments $t] $register] [lsearch -exact [lindex $segments $t] $register] $given]
  lset segments $s [lreplace [lindex $segments $s] 0 0 $register]
}

# A segment whose rising-edge registers of one clock are all synchronizers' first stages would have
# to put one of them before a lockup latch or the port; it takes another register of that clock from
# the nearest segment that has two, in exchange for one of its own.
proc first_stage_register {register} {
  string match *first_stage* [[lindex $register 4] getName]
}
proc plain_rising {segment clock} {
  lmap register [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 $segment $clock] 0] {
    expr {[first_stage_register $register] ? [continue] : $register}
  }
}
for {set s 0} {$s < 32} {incr s} {
  foreach clock $domain_order {
    set group [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 [lindex $segments $s] $clock] 0]
    if {![llength $group] || [llength [plain_rising [lindex $segments $s] $clock]]} {
      continue
    }
    set given [lindex $group 0]
    set best ""
    for {set t 0} {$t < 32} {incr t} {
      set others [plain_rising [lindex $segments $t] $clock]
      if {$t == $s || [llength $others] < 2} {
        continue
      }
      foreach register $others {
        if {$best eq "" || abs([lindex $register 0] - [lindex $given 0]) < abs([lindex $best 1 0] - [lindex $given 0])} {
          set best [list $t $register]
        }
      }
    }
    if {$best eq ""} {
      error "no segment can give segment $s a $clock register that is no synchronizer's first stage"
    }
    lassign $best t register
    set at [lsearch -exact [lindex $segments $t] $register]
    lset segments $t [lreplace [lindex $segments $t] $at $at $given]
    set at [lsearch -exact [lindex $segments $s] $given]
    lset segments $s [lreplace [lindex $segments $s] $at $at $register]
  }
}

set lockups 0
set lengths {}
foreach chain $chains segment $segments {
  lassign $chain x k slice_pin
  set order {}
  foreach clock $domain_order {
    foreach falling {1 0} {
      set group [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 $segment $clock] $falling]
      lappend order {*}[lsort -integer -decreasing -index 1 $group]
    }
  }
  # A synchronizer's first stage may feed only its second stage and scan inputs, so none stands last
  # in a chain, before the port, or last before a lockup latch, whose data pin it would drive. The
  # nearest other register of its clock and edge takes that place.
  set boundaries {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set here [lindex $order $i]
    set next [lindex $order [expr {$i + 1}]]
    if {$next eq "" || ([lindex $here 2] ne [lindex $next 2] && ![lindex $here 3])} {
      lappend boundaries $i
    }
  }
  foreach i $boundaries {
    if {![string match *first_stage* [[lindex $order $i 4] getName]]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $order $j]
      if {[lrange $other 2 3] eq [lrange [lindex $order $i] 2 3] && ![string match *first_stage* [[lindex $other 4] getName]]} {
        break
      }
    }
    if {$j < 0} {
      error "chain $k: no register of [lindex $order $i 2] can stand after [[lindex $order $i 4] getName]"
    }
    set moved [lindex $order $j]
    set order [linsert [lreplace $order $j $j] $i $moved]
  }

  # the slice's chain now feeds the segment instead of the port
  set net [odb::dbNet_create $block "scan_chain${k}_entry"]
  set port_net [$slice_pin getNet]
  $slice_pin disconnect
  $slice_pin connect $net

  set previous_clock ""
  set previous_falling 0
  set previous ""
  foreach register $order {
    lassign $register x y clock falling inst
    if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_falling} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] "scan_lockup_${k}_$clock"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [chain_output $latch Q]
      $latch setLocation {*}[inst_center $previous]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [chain_output $inst QN]
    set previous $inst
    set previous_clock $clock
    set previous_falling $falling
  }

  # the last register drives the port
  set port [lindex [$port_net getBTerms] 0]
  $port connect $net
  odb::dbNet_destroy $port_net
  lappend lengths [llength $order]
}
puts "scan: top segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers, $lockups lockup latches"
