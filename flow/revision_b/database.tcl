# revision B's database from the spliced DEF, which holds the base's cells, special wires and wiring
# with the changed nets' new wiring
# variables: KIT_TECH_LEF, KIT_CELL_LEFS, KIT_SRAM_LEFS (the slice's abstract included), ECO_OUT
# (spliced.def and core_area.txt of the ECO stage in it)
# writes: ECO_OUT/spliced.odb

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OUT)/spliced.def

# DEF has no core area, and the reader takes the rows' extent, which leaves out the slices: the base's
# core area is set again
set block [ord::get_db_block]
set handle [open $::env(ECO_OUT)/core_area.txt]
lassign [read $handle] x1 y1 x2 y2
close $handle
$block setCoreArea [odb::Rect core $x1 $y1 $x2 $y2]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [list $x1 $y1 $x2 $y2]} {
  error "database: the core area is [$core xMin] [$core yMin] [$core xMax] [$core yMax], not the base's $x1 $y1 $x2 $y2"
}
write_db $::env(ECO_OUT)/spliced.odb
