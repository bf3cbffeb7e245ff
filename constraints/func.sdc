# Functional mode

# Clocks
# The core period is set by the speed grade (GRADE, a Tcl or environment
# variable): base is 1.188 GHz and fast 1.30 GHz. Port budgets in picoseconds
# stay as they are, and those given as a share of the period follow it.
if {![info exists GRADE]} {
    set GRADE $::env(GRADE)
}
set core_period [dict get {base 841.75 fast 769.23} $GRADE]
set fabric_period 3367.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation, and a wider one on the line buffer macros, whose only
# timing view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# Base-layer stream and credits
set base_inputs [get_ports {bl_tdata[*] bl_tuser[*] bl_tlast bl_tvalid}]
set base_outputs [get_ports {bl_tready bl_credit_luma bl_credit_chroma}]
set_input_delay {*}$core_edge -max 420 $base_inputs
set_input_delay {*}$core_edge -min 0 $base_inputs
set_output_delay {*}$core_edge -max 420 $base_outputs
set_output_delay {*}$core_edge -min 0 $base_outputs

# Enhancement-layer requests and streams
set enhancement_inputs [get_ports {el0_req_valid el0_req_x[*] el0_req_y[*] el0_req_w[*] el0_req_h[*] el0_req_plane[*] el0_req_last el0_tready
                                    el1_req_valid el1_req_x[*] el1_req_y[*] el1_req_w[*] el1_req_h[*] el1_req_plane[*] el1_req_last el1_tready}]
set enhancement_outputs [get_ports {el0_req_ready el0_tdata[*] el0_tlast el0_tvalid el1_req_ready el1_tdata[*] el1_tlast el1_tvalid}]
set_input_delay {*}$core_edge -max 340 $enhancement_inputs
set_input_delay {*}$core_edge -min 0 $enhancement_inputs
set_output_delay {*}$core_edge -max 340 $enhancement_outputs
set_output_delay {*}$core_edge -min 0 $enhancement_outputs

# Core reset and scan, 40% of the period of the chain's clock
set core_scan_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                 scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                  scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_edge -max 1500 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1500 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Crossings between core_clk and hclk
# The clocks are asynchronous: every path between them enters a synchronizer or
# a word that a synchronized toggle qualifies, so one core period bounds the
# skew between the bits of a crossing and hold has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
