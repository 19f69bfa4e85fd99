# synthesis of one block at the slow corner, run by gatesyn from the repository's root
# variables: SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT and the KIT_* lists of tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries: the first sets the units (ps, fF), the SRAMs' come last
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(KIT_SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
flow_source $::env(KIT_RC_TCL)
set_dont_use $::env(KIT_DONT_USE)

# registers stay as the RTL names them, with the stored value's own polarity, until the outline is frozen
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules stay as cell groups that the floorplan can find; logic is still optimised across them
set_keep_hierarchy -all -across

# the product's sizing file (flow/product.mk): exactly one among the sources, named in the log
set sizing [lsearch -all -inline -glob $::env(SYNTH_SOURCES) */sizing/*]
if {[llength $sizing] != 1} {
  error "expected one sizing file among the sources, found [llength $sizing]: $sizing"
}
puts "sizing file: [lindex $sizing 0]"

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
