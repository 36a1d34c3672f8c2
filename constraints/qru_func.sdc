set core_period 8.696

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]

# The divider's toggle register enables this gate on every second cycle, so
# the gate output carries edges 1, 2 and 5 of core_clk. The clock is defined
# on the gate rather than on the register, where the tree builder crashes.
set cfg_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_clock*]
if {[llength $cfg_gate] != 1} {
    error "expected one sg13g2_slgcp_1 under u_clock, found [llength $cfg_gate]"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds scan shift and test mode off, which closes the scan
# multiplexers and the reset bypass and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ESTIMATOR INPUT
set estimator_inputs [get_ports -filter "direction == input" est_*]
set estimator_outputs [get_ports -filter "direction == output" est_*]
set_input_delay {*}$core_outside -max 3.5 $estimator_inputs
set_input_delay {*}$core_outside -min 0.0 $estimator_inputs
set_output_delay {*}$core_outside -max 3.5 $estimator_outputs
set_output_delay {*}$core_outside -min 0.0 $estimator_outputs

# PRECODER OUTPUT
set precoder_inputs [get_ports -filter "direction == input" pre_*]
set precoder_outputs [get_ports -filter "direction == output" pre_*]
set_input_delay {*}$core_outside -max 4.3 $precoder_inputs
set_input_delay {*}$core_outside -min 0.0 $precoder_inputs
set_output_delay {*}$core_outside -max 4.3 $precoder_outputs
set_output_delay {*}$core_outside -min 0.0 $precoder_outputs

# CONTROL
set control_inputs [get_ports -filter "direction == input && name != axi_aresetn" axi_*]
set control_outputs [get_ports -filter "direction == output" {axi_* cfg_irq}]
set_input_delay {*}$cfg_outside -max 7.0 $control_inputs
set_input_delay {*}$cfg_outside -min 0.0 $control_inputs
set_output_delay {*}$cfg_outside -max 7.0 $control_outputs
set_output_delay {*}$cfg_outside -min 0.0 $control_outputs
set_output_delay {*}$core_outside -max 7.0 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports cfg_phase]

# TEST
set test_budget [expr {0.2 * $core_period}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
set resets [get_ports {rst_n axi_aresetn}]

# Both resets are asynchronous and enter two-stage synchronisers on
# core_clk, so the setup check gives way to a bound of one core period from
# the pin to the first stage.
set_max_delay $core_period -ignore_clock_latency -from $resets

# The synchronisers take the resets at any time, so they have no hold check.
set_false_path -hold -from $resets
