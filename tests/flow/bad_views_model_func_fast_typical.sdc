# Functional mode, fast grade, typical corner

# Clocks
create_clock -name clk -period 450 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test is off
set_case_analysis 0 [get_ports test_en]

# Port environment
set_load 5 [all_outputs]

# Budgets
set_propagated_clock [all_clocks]
set edge [list -clock clk -reference_pin [get_pins {r_d/CLK}]]
set_input_delay {*}$edge -max 100 [get_ports {d en[*]}]
set_input_delay {*}$edge -min 0 [get_ports {d en[*]}]
set_output_delay {*}$edge -max 100 [get_ports {q rdy}]
set_output_delay {*}$edge -min 0 [get_ports {q rdy}]
