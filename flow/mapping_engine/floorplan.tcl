source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/mapping_engine/config.tcl

# outline
# the slices stand in a row along the north edge, so the width is four slice widths, three channels
# and a margin at each side; at the specification's 2:1 the height is half of that, and the slice row
# leaves the rest as the shared band, far more than the shared cells and macros need, which carries
# the crossbars' buses running east and west under the slices
set slices [find_macros $slice_pattern]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
# The slices' pins stand on their own M5 tracks, so each slice starts a whole number of M5 pitches
# after the first; the channel grows by sites from its least width until the slice pitch is one.
set m5_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set channel $slice_channel
while {fmod(round(($slice_width + $channel) * 1000), round($m5_pitch * 1000))} {
  set channel [expr {$channel + $site_width}]
}
set die_width [expr {ceil((4 * $slice_width + 3 * $channel + 2 * $core_margin) / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / 2 / $row_height) * $row_height}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices flush with the core's north edge, placed exactly, since their sides are whole sites and rows
if {fmod(round($slice_width * 1000), round($site_width * 1000)) || fmod(round($slice_height * 1000), round($row_height * 1000))} {
  error "the slice ($slice_width x $slice_height um) is not a whole number of sites and rows"
}
set slice_y [expr {$die_height - $core_margin - $slice_height}]
set x $core_margin
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  set x [expr {$x + $slice_width + $channel}]
}
set band_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]

# register file macros
# the reorder buffer's three stand in a row at the east end, next to the output stage and the m_desc
# pins, with their pins facing west towards the response crossbar; the gaps between them keep rows
# wide enough for taps and for the hold buffers of their inputs. The log queue stands on the south
# edge under the third slice, beside the m_log pins.
set reorder_buffer [find_macros $reorder_buffer_pattern]
set log_queue [find_macros $log_queue_pattern]
lassign [macro_size [lindex $log_queue 0]] regfile_width regfile_height
set x [expr {$die_width - $core_margin - $reorder_buffer_east_gap - $regfile_width}]
set y [expr {($core_margin + $band_top - $regfile_height) / 2}]
foreach macro [lreverse $reorder_buffer] {
  place_block_macro $macro $x $y R0
  set x [expr {$x - $regfile_width - $reorder_buffer_gap}]
}
set third_slice [[lindex $slices 2] getBBox]
set x [expr {[ord::dbu_to_microns [$third_slice xMin]] + $log_queue_share * $slice_width}]
place_block_macro $log_queue $x [expr {$core_margin + $log_queue_lift}] R0

# rows
# row pieces narrower than 14 um, in the channels, would get no taps, so they go with the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source $::env(FLOW_DIR)/mapping_engine/pins.tcl

# spare groups over the band, the first beside the pins of each register file of the reorder buffer
# and the log queue and at the test port's pins; locked before placement, registers on clk
set anchors {}
foreach macro [concat $reorder_buffer $log_queue] {
  lappend anchors [pin_centroid [list $macro]]
}
lappend anchors [port_centroid $test_port_pins]
place_spare_groups $spare_reach $macro_halo [port_net clk] $anchors
puts [spare_report]

# scan registers, with clock gates already in from the RTL; chains are stitched after placement
puts "scan registers: [swap_scan_registers scan_en]"

# derivation
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [tcl::mathop::* {*}[macro_size $inst]]}]
  }
}
set band_height [expr {$band_top - $core_margin}]
set band_area [expr {($die_width - 2 * $core_margin) * $band_height}]
set shared_area [expr {[block_area] - 4 * $slice_width * $slice_height}]
puts $report [format "slice %.2f x %.2f um, channel %.3f um, margin %.2f um" $slice_width $slice_height $channel $core_margin]
puts $report [format "die %.2f x %.2f um (%.3f : 1), core %.2f %.2f %.2f %.2f" $die_width $die_height [expr {$die_width / $die_height}] {*}$core]
puts $report [format "shared band %.2f um high, %.0f um2" $band_height $band_area]
puts $report [format "shared cells and register files %.0f um2 (registers at their scan twin's size), %.1f%% of the band" $shared_area [expr {100 * $shared_area / $band_area}]]
puts $report [format "macros %.0f um2" $macro_area]
puts $report [spare_report]
close $report

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
