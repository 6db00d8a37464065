# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The table macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST MODE
# Shift holds scan_en high: every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# The tester's 4.0 ns at the top's ports and the route to the partition leave 6.0 ns outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input" {rst_core_n plink_* flink_* tbl_* scan_*}]
set outputs [get_ports -filter "direction == output" {plink_* flink_* tbl_* scan_*}]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 $outputs
set_output_delay {*}$outside -min 0 $outputs
