# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The position, accumulator and table macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# TEST MODE
# Shift holds scan_en high: every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester gives every port 4.0 ns, counted from the clock of the port's interface or chain.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {term_* pos_* frc_* rst_core_n scan_en}]
set core_outputs [get_ports -filter "direction == output" {term_* pos_* frc_*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in[*]]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in[*]]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out[*]]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out[*]]

set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports -filter "direction == input" {reg_* rst_reg_n}]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_edge -max 4000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# Chains 0 to 20 shift on clk_core, 21 and 22 on clk_ring and 23 on clk_reg.
foreach {clock first last} {clk_core 0 20 clk_ring 21 22 clk_reg 23 23} {
  set edge [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$edge -max 4000 [get_ports scan_in[$chain]]
    set_input_delay {*}$edge -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$edge -max 4000 [get_ports scan_out[$chain]]
    set_output_delay {*}$edge -min 0 [get_ports scan_out[$chain]]
  }
}

# RING CLOCK
# No data crosses between clk_ring and the other two clocks, and scan_en, the one input that reaches flops of
# both, is held by case analysis in this mode. No path joins them, so no clock group is set here: sign-off's
# exceptions check fails an exception that matches no path. The flow and scan-timing SDCs, with scan_en free,
# declare clk_ring asynchronous.

# RESETS
# rst_core_n enters a two-flop synchronizer and stays asynchronous in every mode: bound its wire by one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n enters its own two-flop synchronizer and is bounded the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER CROSSING
# The three clocks stay asynchronous in shift, and no chain crosses between them. The register request and its
# held fields are bounded by one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and the held read data, bounded alike.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
