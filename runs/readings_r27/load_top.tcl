# Loads the routed top of one build at one corner and in one mode, exactly as the sign-off timing
# session of that build read it: its Liberty list (kit cells of the corner, the slice's view of the
# corner, the register files), its layout database and its extracted parasitics of the corner, then
# the project's constraints with SIGNOFF_MODE set.
# variables: BUILD (the build folder), SO_DIR (the build's signoff/mapping_engine), CLONE (the build's checkout), MODE (func, bist,
# shift, or flow: the layout flow's own reading, no mode and the outputs' minimum delays 50 ps lower),
# CORNER (FF or SS), THREADS, and optionally SPEF (other parasitics, such as the flow's final.spef)

set so_dir $::env(SO_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# the sign-off session's own list of views for this corner
set sign_off_mode [expr {$mode eq "flow" ? "func" : $mode}]
set channel [open $so_dir/timing/$sign_off_mode/$corner/sta.tcl]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  error "no Liberty list in $so_dir/timing/$sign_off_mode/$corner/sta.tcl"
}
foreach lib $libs {
  read_liberty [string trim $lib \"]
}
# the routed database that the sign-off command exported its layout from (final.def of the same stage)
read_db $::env(BUILD)/mapping_engine/final.odb
set spef $so_dir/parasitics/$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
read_spef $spef

if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(CLONE)/constraints/mapping_engine.sdc

# the layout flow's hold repair reads the outputs' minimum delays 50 ps lower (the top's clock tree
# procedures, tighten_output_hold), with no mode set
if {$mode eq "flow"} {
  set core [at_mean_arrival clk]
  set_output_delay {*}$core -min -50 \
    [get_ports {s_desc_tready m_desc_tdata[*] m_desc_tuser[*] m_desc_tvalid m_log_tdata[*] m_log_tvalid scan_out[*]}]
}
puts "loaded [file dirname [file dirname $so_dir]] mode $mode corner $corner"
