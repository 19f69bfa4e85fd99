# times in ps, capacitance in fF

# mode
# sign-off names func, bist or shift; the layout flow and synthesis leave it unset and time the
# union of the three (no case analysis), so that shift hold and the scan_en tree are repaired too.
# Mode capture is the scan capture cycle of the test protocol (Mapping engine specification, Scan protocol), which pulses
# one clock domain a cycle on the tester's 10 ns clock with scan_en low; flat timing and the
# hand-off use it, sign-off does not.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# in shift and capture the tester drives clk, ring_clk and tck from one 10 ns clock, so they are
# related there
if {$mode eq "shift" || $mode eq "capture"} {
  set clk_period 10000
  set ring_period 10000
  set tck_period 10000
} else {
  set clk_period 1176
  set ring_period 5000
  set tck_period 20000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis by mode
if {$mode eq "func" || $mode eq "bist"} {
  # scan_en is held low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en and test_mode are held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # scan_en is low in the capture cycle and test_mode stays high
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file macros have a typical view only, so their delays move 10% each way and their
# setup and hold checks both grow by 10%; the slices' views are written per corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]
# Clock-path transition at most 100 ps in every mode and corner: within the kits' characterization
# (5 to 320 ps), about a third of the data limit of 320 ps and under a tenth of the core period, so
# that the registers' and macros' setup and hold tables are read in their dense range. The trees
# aim at 60 ps; only long runs to macros come near the limit (plan, Clock budget).
set_max_transition 100 -clock_path [all_clocks]

# port budgets
source /opt/signoff/sdc.tcl

# clk: descriptors in, descriptors out, mapping log
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {s_desc_tdata[*] s_desc_tuser[*] s_desc_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_desc_tdata[*] s_desc_tuser[*] s_desc_tvalid}]
set_output_delay {*}$core -max 530 [get_ports s_desc_tready]
set_output_delay {*}$core -min 0 [get_ports s_desc_tready]

set_output_delay {*}$core -max 530 [get_ports {m_desc_tdata[*] m_desc_tuser[*] m_desc_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_desc_tdata[*] m_desc_tuser[*] m_desc_tvalid}]
set_input_delay {*}$core -max 470 [get_ports m_desc_tready]
set_input_delay {*}$core -min 0 [get_ports m_desc_tready]

set_output_delay {*}$core -max 590 [get_ports {m_log_tdata[*] m_log_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_log_tdata[*] m_log_tvalid}]
set_input_delay {*}$core -max 590 [get_ports m_log_tready]
set_input_delay {*}$core -min 0 [get_ports m_log_tready]

# ring_clk: configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_data[*] ring_in_valid ring_in_start}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_in_start}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_data[*] ring_out_valid ring_out_start}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid ring_out_start}]

# tck: test access port
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
# IEEE 1149.1 changes TDO on the falling edge of TCK, so its budget counts from that edge; against
# the rising edge a port that follows the standard would have no time left
set_output_delay {*}$test -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -clock_fall -min 0 [get_ports {tdo tdo_en}]

# scan: every chain starts in a slice and ends on a rising-edge clk register of the top, with half
# the shift period outside at each end, and the same share of the core period in the flow
set scan_budget [expr {5000.0 / 10000 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_en is constant in every sign-off mode; in the flow its whole period goes to the buffer tree
# across the band and into the slices, whose own budget takes 40% of it
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
} else {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
}
set_input_delay {*}$core -min 0 [get_ports scan_en]

# ports outside their modes
# The specification budgets the functional ports in func and bist and the scan ports in shift; in
# the other modes their paths carry nothing that anyone samples.
if {$mode eq "func" || $mode eq "bist" || $mode eq "capture"} {
  # scan_en is low, so no register takes its scan input, and scan_out has no receiver (in capture
  # the tester reads it in the unload's shift cycles, which shift timing covers)
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "shift"} {
  # scan_en holds every register on its scan input, and the functional outputs have no receiver
  set_false_path -from [get_ports {s_desc_tdata[*] s_desc_tuser[*] s_desc_tvalid m_desc_tready m_log_tready ring_in_* tms tdi}]
  set_false_path -to [get_ports {s_desc_tready m_desc_tdata[*] m_desc_tuser[*] m_desc_tvalid m_log_tdata[*] m_log_tvalid ring_out_* tdo tdo_en}]
}

if {$mode eq "capture"} {
  # The test port's output budget counts from the falling edge of its own 20 ns clock and does not
  # fit the 10 ns tester clock. A capture pattern does not read tdo or tdo_en at the pins: the unload
  # shifts out what their two registers captured, and the gate-level scan test compares both
  # against the test port's prediction. The other functional ports keep their budgets.
  set_false_path -to [get_ports {tdo tdo_en}]
}

# asynchronous inputs
# each reset enters through a two-flop synchronizer of its own clock and test_mode is registered on
# clk, so the path to the first flop is bounded by one period of that clock and has no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
if {$mode eq "func" || $mode eq "bist" || $mode eq "flow"} {
  # test_mode is static while it is sampled; only its synchronizing register on clk is bounded
  set_max_delay 1176 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# clock crossings
# In func, bist and the flow the three clocks are asynchronous. Every crossing is a four-phase
# request with two-flop synchronizers, and the data beside it is held from request to acknowledge,
# so each path is bounded by one core period, which keeps data ahead of the synchronized request,
# and has no hold check.
if {$mode eq "func" || $mode eq "bist" || $mode eq "flow"} {
  # ring commit and status handshake
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # BIST start request and BIST status
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# In shift every scan flop takes its scan input, so a path from another clock that ends on a
# functional D pin carries nothing that is sampled, and its hold check is dropped. The chains' own
# crossings end on scan inputs through lockup latches and keep theirs.
if {$mode eq "shift"} {
  foreach capture {clk ring_clk tck} {
    set launch [lsearch -all -inline -not {clk ring_clk tck} $capture]
    set scan_cells [get_cells -quiet [all_registers -clock $capture] -filter "ref_name =~ SDF*"]
    set functional_d [get_pins -quiet -of_objects $scan_cells -filter "name == D"]
    if {[llength $functional_d] > 0} {
      set_false_path -hold -from [get_clocks $launch] -to $functional_d
    }
  }
}

# In capture the protocol pulses one clock domain a capture cycle (Mapping engine specification, Scan protocol), so a path
# from one domain to another is never launched and captured in the same cycle: its launch is the
# load's last shift, two tester cycles or more before any capture. The three clocks are therefore
# logically exclusive. Flat timing lifts this group to report, for the record, what pulsing them
# together would break.
if {$mode eq "capture"} {
  set_clock_groups -name capture_one_domain -logically_exclusive \
    -group [get_clocks clk] -group [get_clocks ring_clk] -group [get_clocks tck]
}
