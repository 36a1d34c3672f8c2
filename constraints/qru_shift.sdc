set shift_period 50.0

# CLOCKS
# Test mode opens the divider's gate, so cfg_clk follows clk and every
# register shifts on core_clk.
create_clock -name core_clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift holds scan_en and test_mode high, which opens every clock gate
# and lets the reset ports bypass their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# TEST
set test_budget [expr {0.2 * $shift_period}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# OTHER PORTS
# Every functional port, the resets too, has 10 ns outside the block in
# shift, since the resets drive the registers directly through the bypass.
set other_inputs [get_ports -filter "direction == input && name != clk" {est_* pre_* axi_* rst_n}]
set other_outputs [get_ports -filter "direction == output" {est_* pre_* axi_* cfg_*}]
set_input_delay {*}$core_outside -max 10.0 $other_inputs
set_input_delay {*}$core_outside -min 0.0 $other_inputs
set_output_delay {*}$core_outside -max 10.0 $other_outputs
set_output_delay {*}$core_outside -min 0.0 $other_outputs
