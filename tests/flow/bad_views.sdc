create_clock -name clk -period 500 [get_ports clk]
set_case_analysis 0 [get_ports test_en]
set_input_delay -clock clk 100 [get_ports {d en[*]}]
set_output_delay -clock clk 100 [get_ports {q rdy}]
