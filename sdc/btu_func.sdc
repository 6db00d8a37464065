# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 909.1 [get_ports clk_ring]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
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
# Functional mode holds scan_en low: every scan flop takes D, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TERM, POSITION AND FORCE PORTS
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {term_* pos_* frc_*}]
set core_outputs [get_ports -filter "direction == output" {term_* pos_* frc_*}]
set_input_delay {*}$core_edge -max 400 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 400 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 450 [get_ports ring_in[*]]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in[*]]
set_output_delay {*}$ring_edge -max 450 [get_ports ring_out[*]]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out[*]]

# REGISTER PORT
set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_edge -max 4000 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# SCAN
# Chains 0 to 20 shift on clk_core, 21 and 22 on clk_ring and 23 on clk_reg. Each port has 40% of its chain's period.
foreach {clock first last} {clk_core 0 20 clk_ring 21 22 clk_reg 23 23} {
  set edge [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$edge -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$edge -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$edge -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$edge -min 0 [get_ports scan_out[$chain]]
  }
}
set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# RING CLOCK
# No data crosses between clk_ring and the other two clocks, and scan_en, the one input that reaches flops of
# both, is held by case analysis in this mode. No path joins them, so no clock group is set here: sign-off's
# exceptions check fails an exception that matches no path. The flow and scan-timing SDCs, with scan_en free,
# declare clk_ring asynchronous.

# RESETS
# rst_core_n is asynchronous and enters a two-flop synchronizer: bound its wire by one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and enters a two-flop synchronizer: bound its wire by one register-port period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER CROSSING
# The request crosses into the core through btu_sync, with address and data held while it is high. One core
# period keeps the held bits well inside the synchronizer's two cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge crosses back through btu_sync, with the read data held while it is high. Bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
