# revision B's database from the spliced DEF, which holds the base's cells, special wires and wiring
# with the changed nets' new wiring
# variables: KIT_TECH_LEF, KIT_CELL_LEFS, KIT_SRAM_LEFS (the slice's abstract included), ECO_OUT
# writes: ECO_OUT/spliced.odb

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OUT)/spliced.def
write_db $::env(ECO_OUT)/spliced.odb
