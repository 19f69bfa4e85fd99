source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/mapping_engine/bump_array.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells of the shared band
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh
# M7 runs over the whole core and crosses every M6 strap of the slices and of the band. With the
# slices' own power (58 mW each) the drop at their M6 pins was 2.55% at 0.544 um every 10.8 um.
# 0.544 um every 2.7 um gives their straps four times that metal and four times the joints; one
# strap of 1.088 um every 5.4 um carries the same metal but breaks the deck's maximum M7 width
# (M7.W.2, 0.64 um). 0.544 um is 17 times the minimum width, an odd multiple as M7.W.3 asks.
# Supply widths against the deck (width, then spacing to the other net):
#   M1, M2 rails 0.018 (min 0.018); M5 0.12 at 0.072 (0.024 to 0.48, odd multiple of 0.024);
#   M6 0.288 at 0.096 (0.032 to 0.64, odd multiple of 0.032); M7 0.544 at 0.806 (0.032 to 0.64);
#   M8, M9 1.6 at 3.4 (at most 2.0; 1.0 apart once an edge is 1 um long). M8 and M9
# carry the bumps' current: a VDD and a VSS strap 5 um apart every 10 um, placed so that every pad
# covers a pair of both nets, VDD 2.5 um before the bump's centre and VSS 2.5 um after it.
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [expr {fmod($bump_x0 - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's V6 spacing needs a wider cut pitch than the default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# likewise for V8 between the wide straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices end their grid in M6 pins, which M7 joins
define_pdn_grid -name slice -macro -cells mapping_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# register files have M4 pins, which M5 joins. Each draws about 6.8 mW at the workload (sign-off
# power of the top), and with only the band's M5 straps at 5.4 um over its 8.4 um width the drop at
# its pins was 2.29% of the supply; M5 straps at 1.08 um over the macro, tied to the M6 straps
# above, give the current eight times the paths. The halo is 1 um above and below, so that the
# rails of the rows next to the macro still meet a band strap.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo {2 1 2 1}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# every slice M6 strap must be joined by at least one M7 via of its net
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set joints($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend joints($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set unjoined {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mapping_slice"} {
    continue
  }
  foreach net {VDD VSS} {
    foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        set strap [odb::Rect]
        $strap init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $strap
        set joined 0
        foreach joint $joints($net) {
          lassign $joint x0 y0 x1 y1
          if {$x0 >= [$strap xMin] && $x1 <= [$strap xMax] && $y0 >= [$strap yMin] && $y1 <= [$strap yMax]} {
            incr joined
          }
        }
        if {!$joined} {
          lappend unjoined "[$inst getName] $net at y = [ord::dbu_to_microns [$strap yMin]]"
        }
      }
    }
  }
}
if {[llength $unjoined]} {
  error "slice M6 straps with no M7 via: [join $unjoined {; }]"
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
