# times in ps, capacitance in fF

# mode
# sign-off names func, bist or shift; the layout flow and synthesis leave it unset and time the
# union of the three (no case analysis), so that shift hold and the scan_en tree are repaired too.
# Mode capture is the scan capture cycle of the test protocol (Mapping engine specification, Scan protocol): the tester's
# 10 ns clock, scan_en low, the registers taking their functional inputs; flat timing and the
# hand-off use it, sign-off does not.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift" || $mode eq "capture"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis by mode
if {$mode eq "func"} {
  # scan_en is held low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # bist_mode is the top's register of the static test_mode input, low in functional operation
  set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "bist"} {
  # scan_en is held low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # bist_mode is the top's register of the static test_mode input, high while memory BIST runs
  set_case_analysis 1 [get_ports bist_mode]
} elseif {$mode eq "shift"} {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # scan_en is low in the capture cycle; bist_mode comes from a scan register of the top and takes
  # the loaded value, so it is left free
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their delays move 10% each way and their setup and
# hold checks both grow by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# electrical environment
set functional_inputs [get_ports {rst_n req_* rsp_*_credit log_credit log_hold cfg_* bist_mode bist_start}]
set functional_outputs [get_ports {rsp_*_valid rsp_*_index rsp_*_addr rsp_*_fail rsp_*_new log_valid log_data status_* bist_done bist_fail}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]
# Clock-path transition at most 100 ps in every mode and corner: within the kits' characterization
# (5 to 320 ps), about a third of the data limit of 320 ps and under a tenth of the core period, so
# that the registers' and macros' setup and hold tables are read in their dense range. The trees
# aim at 60 ps; only long runs to macros come near the limit (plan, Clock budget).
set_max_transition 100 -clock_path [all_clocks]

# port budgets
# Every functional port is registered on both sides of the slice edge. The top's side of each path
# crosses the channel and part of the shared band, while the slice's side is a register and at most a
# buffer tree near its pin, so the outside gets 60% of the period. Minimum delays are 0, so that hold
# inside the slice holds without help from the top's wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max [expr {0.60 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# scan
# A chain enters from a lockup latch of the top or a chip pin budgeted at half the shift period, and
# leaves from the slice's own lockup latch, which opens at the falling edge. The half period after
# each latch is shared equally, so scan_in arrives at 75% and scan_out is needed 25% before the edge.
set_input_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en is constant in every sign-off mode and changes only around a slow capture; in the flow
# it leaves its buffer tree most of the period, so the tree is sized and held without taking repair's
# effort from functional paths
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
