# Zero answer logic: one core clock cycle from the registers to the next
# states, after a gated clock's late launch and an inverted output's high
# fan-out

create_clock -name core_clk -period 769.23
set_input_delay 250 -clock core_clk [all_inputs]
set_output_delay 100 -clock core_clk [all_outputs]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_L -pin QN [all_inputs]
set_load 2.0 [all_outputs]
