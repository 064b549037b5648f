# clocks
create_clock -name clk -period $clk_period [get_ports clk]
# aclk is clk divided by two outside the block: its rising edges fall on every other clk edge
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$mode eq "shift"} {
  # scan shift: chains are stitched through the scan inputs and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # every flop takes its scan input in shift, so the functional inputs are held still and carry no budget.
  # the valid inputs are held high: each enables its input stage's payload clock gate, and with its enable held
  # low the timer takes the gate as shut although its test enable is high, which left the gated flops unclocked
  # and scan_out[1], the end of a chain behind the gate of pipe 0, untimed
  set_case_analysis 0 [get_ports {ig*_flow* ig*_time* ig*_epoch* eg*_flow* eg*_time* eg*_epoch* tod_ns* m_axis_tready}]
  set_case_analysis 1 [get_ports {ig*_valid eg*_valid}]
  set_case_analysis 0 [get_ports -filter "direction == input" s_axil_*]
} elseif {$mode ne "flow"} {
  # functional capture: scan and test controls are held off in operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  # scan data is read only while scan_en is high, which the shift mode times
  set_case_analysis 0 [get_ports scan_in*]
}
# the bist mode differs from func only in this value: the BIST controller owns all 33 macros, and its enable
# register and the spine stations' copies of it are held. Their flops drive only QN, so QN is held to the inverse
if {$mode ne "flow"} {
  set bist_enable [get_pins -of_objects [get_cells -hierarchical $bist_enable_cells] -filter "direction == output"]
  set_case_analysis [expr {$mode ne "bist"}] $bist_enable
}

# drivers and loads
# a timing view leaves the driver out, because write_timing_model would count it into every arc
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axis_*]
set_load 6 [get_ports -filter "direction == output" s_axil_*]
# the slices' views give their input pins no transition limit, so the library's own 320 ps is set for the design
set_max_transition 320 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the DMA buffer macro has only a typical view, so its delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# inputs' hold budget. The flow repairs input paths to 20 ps beyond its own hold margin (HOLD_SLACK_MARGIN), since
# the global route's estimate misprices them: an input's budget counts from a reference register on another branch
# of the tree, so no common clock path is credited, and the wire from a pin's buffer to its register runs up to
# 160 um, which the estimate priced at 19.5 fF where extraction read 7.9 (net334 into ig0_time[29]'s register).
# On the rebuilt top two such paths lost 27 and 28 ps of hold between the global route and sign-off. Sign-off's
# modes keep the specification's 0
set input_min [expr {$mode eq "flow" ? -20 : 0}]
# scan inputs get 50 ps: a chain's first register may hang on a late leaf, 150 um or more from its pin, and the
# route took 34 ps of hold from scan_in[4] into u_divider.remainder[0][126] (clocked 68 ps after the reference
# register) after the repair had left it the 30 ps above. Shift runs at 10 ns, so setup gives nothing up. The
# digests get 40 ps: their registers stand up to 160 um from the south edge, and in the build of 92ec8f1 the route
# took about 27 ps from ig3_time[24] into its register after the repair, and flat timing missed it by 0.5 ps at FF.
# A digest's register is the first on its path, so a hold buffer there costs no setup that the 400 ps budget needs.
# The eco stage, which routes nothing, times both like the other
# inputs (eco_timing), so that their paths do not take its swaps
set scan_input_min [expr {$mode ne "flow" ? 0 : ([info exists ::eco_timing] ? $input_min : -50)}]
set digest_input_min [expr {$mode ne "flow" ? 0 : ([info exists ::eco_timing] ? $input_min : -40)}]

# functional inputs are timed in func and bist only: shift holds them still
if {$mode ne "shift"} {
  # clk: digests from the pipe cluster
  set digests [get_ports {ig* eg*}]
  set_input_delay {*}$core_clock -max 400 $digests
  set_input_delay {*}$core_clock -min $digest_input_min $digests

  # clk: time of day, stream ready
  set_input_delay {*}$core_clock -max 445 [get_ports tod_ns*]
  set_input_delay {*}$core_clock -min $input_min [get_ports tod_ns*]
  set_input_delay {*}$core_clock -max 480 [get_ports m_axis_tready]
  set_input_delay {*}$core_clock -min $input_min [get_ports m_axis_tready]

  # aclk: register port requests
  set_input_delay {*}$register_clock -max 800 [get_ports -filter "direction == input" s_axil_*]
  set_input_delay {*}$register_clock -min $input_min [get_ports -filter "direction == input" s_axil_*]
}

# outputs keep their budgets in every mode
# clk: epoch tag to the ingress pipes, record stream to the telemetry DMA
set_output_delay {*}$core_clock -max 400 [get_ports epoch_out*]
set_output_delay {*}$core_clock -min 0 [get_ports epoch_out*]
set_output_delay {*}$core_clock -max 480 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" m_axis_*]

# aclk: register port responses
set_output_delay {*}$register_clock -max 800 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register_clock -min 0 [get_ports -filter "direction == output" s_axil_*]

# test: scan chains, timed against clk since both clocks run at one period in shift. outside shift nothing samples
# a chain's end, so scan_out is held only to one cycle there
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
  set_input_delay {*}$core_clock -min $input_min [get_ports scan_in*]
  set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  # the flow times the chains at the core clock, with the shift mode's hold budget, so that hold repair covers
  # every scan path
  set_input_delay {*}$core_clock -max 200 [get_ports scan_in*]
  set_input_delay {*}$core_clock -min $scan_input_min [get_ports scan_in*]
  set_output_delay {*}$core_clock -max 200 [get_ports scan_out*]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
} else {
  # 1 ps and not 0: the budget counts from the reference register, which stands a fraction of a ps from the mean
  set_output_delay {*}$core_clock -max 1 [get_ports scan_out*]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
}

# resets
# rst_n and aresetn are asynchronous and reach only their two-stage synchronizers: bound the wire into the
# first stage instead of a port budget, and leave hold to the synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
