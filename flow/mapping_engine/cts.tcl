# clock trunk from clk's corner pin to the four slices, trees of the builder below its taps, then
# timing repair at the slow and the fast corner against the port budgets that follow the tree
# variables: those of flow/common/corners.tcl (FLOW_DB is the placement), SLICE_SLOW_LIB and
# SLICE_FAST_LIB (the slice's timing views), RESULTS_DIR and REPORTS_DIR

source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/mapping_engine/config.tcl
source $::env(FLOW_DIR)/mapping_engine/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# trunk
# The trunk is an H-tree in the band under the slices. From a root buffer at the corner pin it rises
# to the trunk's height and runs east to the centre of the four slice clock pins. There it parts west
# and east to the midpoints of the two pairs of slices, and each of those parts again towards the two
# pins of its pair, which it reaches by the same length of east-west wire and a north-south leg of
# the same length. A buffer right below each pin drives that pin alone, so the loads at the splits are
# equal whatever the slice's view is. Every path from the centre to a pin thus has the same buffers
# and the same wire, and the common run from the corner adds no skew. The routing layers of clock
# nets put east-west wire on M6 and north-south wire on M7, since M7 runs only north and south in
# this kit.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
$port_net setSigType CLOCK

set slice_pins {}
foreach slice [find_macros u_slice*] {
  lassign [iterm_center [$slice findITerm clk]] x y
  lappend slice_pins [list [um $x] [um $y] $slice]
}
set slice_pins [lsort -real -index 0 $slice_pins]
set pin_y [lindex $slice_pins 0 1]
foreach pin $slice_pins {
  if {abs([lindex $pin 1] - $pin_y) > 0.01} {
    error "the slices' clock pins are not in one row"
  }
}
set centre_x [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins 3 0]) / 2}]
set pair_x [list [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins 1 0]) / 2}] \
  [expr {([lindex $slice_pins 2 0] + [lindex $slice_pins 3 0]) / 2}]]

# The east-west runs lie at a third of the band's height, below the crossbars' cells, where the rows
# have room for the buffers; the pin drivers stand in the first row below the slices' halo.
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set trunk_y [expr {$core_y + ($pin_y - $core_y) / 3}]
set driver_y [expr {$pin_y - $macro_halo - 1.0}]
set root_x [expr {$core_x + 1.0}]
set root_y [expr {$core_y + 1.0}]

# The common run is cut into stretches of about the length of a split's run. The trunk's buffers are
# of the fastest threshold flavour, which keeps the trunk within its share of about 250 ps; with LVT
# buffers it took about 300 ps.
set run_cell BUFx16f_ASAP7_75t_SL
set split_cell BUFx24_ASAP7_75t_SL
set driver_cell BUFx12f_ASAP7_75t_SL
set common_length [expr {($trunk_y - $root_y) + ($centre_x - $root_x)}]
set split_length [expr {[lindex $pair_x 1] - $centre_x}]
set stretches [expr {max(1, int(round($common_length / $split_length)))}]

set trunk_insts {}
set trunk_nets {}
set root [trunk_buffer clock_trunk_root $run_cell $root_x $root_y]
set net [clock_net clock_trunk_root]
join_buffer $root $port_net $net
lappend trunk_insts $root
lappend trunk_nets $net

# the first stretch holds the rise to the trunk's height
for {set stretch 1} {$stretch < $stretches} {incr stretch} {
  set x [expr {$root_x + $stretch * $common_length / $stretches - ($trunk_y - $root_y)}]
  set repeater [trunk_buffer clock_trunk_run$stretch $run_cell $x $trunk_y]
  set next [clock_net clock_trunk_run$stretch]
  join_buffer $repeater $net $next
  lappend trunk_insts $repeater
  lappend trunk_nets $next
  set net $next
}
set centre_net $net

set centre [trunk_buffer clock_trunk_centre $split_cell $centre_x $trunk_y]
set split_net [clock_net clock_trunk_centre]
join_buffer $centre $centre_net $split_net
lappend trunk_insts $centre
lappend trunk_nets $split_net

foreach side {west east} x $pair_x pins [list [lrange $slice_pins 0 1] [lrange $slice_pins 2 3]] {
  set pair [trunk_buffer clock_trunk_$side $split_cell $x $trunk_y]
  set pair_net [clock_net clock_trunk_$side]
  join_buffer $pair $split_net $pair_net
  lappend trunk_insts $pair
  lappend trunk_nets $pair_net
  foreach pin $pins {
    lassign $pin x y slice
    set name clock_trunk_[$slice getName]
    # each leg is buffered at its corner below the pin: the pair net running on to both pin drivers
    # gave their inputs 100.6 ps of slew at the slow corner (run R18), over the clock-path limit
    set leg [trunk_buffer ${name}_leg $driver_cell $x $trunk_y]
    set leg_net [clock_net ${name}_leg]
    join_buffer $leg $pair_net $leg_net
    lappend trunk_insts $leg
    lappend trunk_nets $leg_net
    set driver [trunk_buffer $name $driver_cell $x $driver_y]
    set pin_net [clock_net $name]
    set slice_clock [$slice findITerm clk]
    $slice_clock disconnect
    join_buffer $driver $leg_net $pin_net
    $slice_clock connect $pin_net
    lappend trunk_insts $driver
    lappend trunk_nets $pin_net
  }
}

# The register branch leaves the trunk at the centre, beside the split, as late as the slices'
# branches do, so that it can be padded to their insertion delay. Every other sink of clk joins it:
# registers, clock gates and register files. The spare registers leave dont_touch while they move
# to the branch and the trees are built, since neither can connect a dont_touch register's clock pin.
# They stay sinks of the builder here, unlike in the slice: 47 of the 102 stand further than 40 um
# from every register of the sparse band. Hung on leaf nets they pulled runs of up to 202 um (225 ps
# of clock slew behind one buffer, 142 buffers when repeated); left to the builder while the other
# 55 joined leaf nets, they pulled its first split west and the root's slew to 101.5 ps; given a
# branch of their own, padded to the registers' mean, the spread of arrivals at the fast corner
# reached 101.8 ps and one spare register's clock slew 149.9 ps. Balanced with the registers, all
# passed (flow/common/spares.tcl).
release_spare_clocks
set register_root [trunk_buffer clock_registers $run_cell [expr {$centre_x + 2.0}] [expr {$trunk_y + 1.0}]]
set register_net [clock_net clock_registers]
join_buffer $register_root $centre_net $register_net
lappend trunk_insts $register_root
foreach iterm [$port_net getITerms] {
  if {$iterm ne [$root findITerm A]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}

# The trunk's buffers take legal sites next to their points and keep them, and no repair changes
# them. Its nets are routed at twice the width and spacing.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus LOCKED
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap net $trunk_nets {$net getName}]

# trees below the taps
# The nets behind clock gates get their trees first, so that the builder sees their delay when it
# builds the register branch, ring_clk and tck, and balances the gated registers against the rest.
# The register files leave their nets meanwhile, since the builder would give them a tree of their
# own. The skew bound keeps the builder from spending skew on data paths.
set register_files {}
foreach macro [find_macros u_*] {
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
    lappend register_files $macro
    [$macro findITerm wclk] disconnect
    [$macro findITerm rclk] disconnect
  }
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
# In the six-way engine's top the input stage's gated branch spans about 230 um; built without a
# bound on the distance between its cells, one BUFx24 drove ten leaf buffers up to 110 um to either
# side at 108.8 ps (limit 100 ps). With cells at most 60 um apart the worst clock-path slew read
# 74.6 ps and the skew 65.0 ps at the slow corner. The derivative's top met the limits without it.
set gated_options {}
if {$::env(FLOW_PRODUCT) eq "w6"} {
  set gated_options [list -distance_between_buffers 60]
}
clock_tree_synthesis -clk_nets $gated_nets -max_slew 60 -max_skew 20 {*}$gated_options
if {[info exists clock_gate_reach]} {
  size_far_clock_gates $clock_gate_reach $clock_gate_far_cell
}
clock_tree_synthesis -clk_nets [list clock_registers_net ring_clk tck] -max_slew 60 -max_skew 40
protect_spares

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
tighten_output_hold 50
hang_register_files $register_files $register_net BUFx12f_ASAP7_75t_SL
estimate_parasitics -placement

# register branch pad
# The slices' registers are clocked at the latency of their pins plus the slices' own insertion,
# which their timing view gives as a range for the slew at the pin. The register branch is padded
# until the top's registers meet the middle of that range; the route stage pads it again on the
# global routes, whose trunk delay is nearer the routed one.
set views [dict create slow $::env(SLICE_SLOW_LIB) fast $::env(SLICE_FAST_LIB)]
pad_register_branch $register_root [register_branch_target $::env(SLICE_SLOW_LIB)] $register_pad_cell -placement

estimate_parasitics -placement
write_trunk_report $::env(REPORTS_DIR)/cts_trunk.txt $corners $views
write_clock_reports $::env(REPORTS_DIR) cts_tree $corners
write_corner_timing $::env(REPORTS_DIR) cts_tree $corners

# repair
# Setup is repaired at the slow corner and hold at the fast one, each with a margin for routing and
# extraction. Shift paths across the slices' edges are timed here with the functional ones, since
# the flow's constraints leave the mode open.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
write_stage_reports $::env(REPORTS_DIR) cts
write_corner_timing $::env(REPORTS_DIR) cts $corners
write_clock_reports $::env(REPORTS_DIR) cts $corners
write_trunk_report $::env(REPORTS_DIR)/cts_trunk.txt $corners $views

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
