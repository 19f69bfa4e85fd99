# The engine as one flat design for the timer, in one mode and at one corner: the top's and the slice's
# final netlists linked, the top's parasitics, the slice's parasitics under each slice instance, and
# the top's constraints of the mode with the clocks propagated.
# variables: SIGNOFF_MODE (func, bist or shift), FLAT_CORNER (slow or fast), TOP_NETLIST, TOP_SPEF,
# SLICE_NETLIST, SLICE_SPEF, FLAT_SDC, THREADS and the KIT_* lists of tools/tools.mk

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(THREADS)

# standard cells of the corner, then the SRAMs, which have a typical view only
foreach lib $::env([dict get {slow KIT_SLOW_LIBS fast KIT_FAST_LIBS} $corner]) {
  read_liberty $lib
}
foreach lib $::env(KIT_SRAM_LIBS) {
  read_liberty $lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mapping_engine

set slices [lsort [lmap cell [get_cells -filter {ref_name == mapping_slice} *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]: $slices"
}

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The slices' SRAMs have a typical view only. The slice's own constraints, which the top's do not
# repeat, move their delays 10% each way and grow their setup and hold checks by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
