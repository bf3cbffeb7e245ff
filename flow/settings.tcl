# Layout settings by stage

# Design, kit and run
set design ilr
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_files $::env(LIB_FILES)
set sdc_file $::env(SDC_FILE)
set threads $::env(THREADS)
set hook_dir [expr {[info exists ::env(HOOK_DIR)] ? $::env(HOOK_DIR) : ""}]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [list [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
                    [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs [list [file join $platform_dir lef fakeram7_256x256.lef]]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set utilization 0.54
set aspect_ratio 1.3

# Outline fixed at RTL freeze: 54% of the frozen netlist's cells and macros
# at 1.3:1, snapped to rows, tracks and sites
set die_width 286.794
set die_height 220.320
set macro_master fakeram7_256x256
set bank_pattern {u_linebuf.u_bank_([0-9]+).u_ram}
set banks_per_row 5
set macro_channel 18.0
set macro_halo 1.0
set min_row_length 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set pin_order_file [file join [file dirname [info script]] pin_order.cfg]
set pin_length 0.4
set lane_count 4
set lane_share 0.25
set strip_width 20.0
set corner_height 20.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
# Half a pitch in from the edge, so that the straps' via stacks keep clear of
# the ends of the M4 pins on the west and east edges
set m5_offset 2.7
set m8_width 1.6
set m8_pitch 20.0
set m9_width 1.6
set m9_pitch 40.0
set stack_rows 8
set bump_pitch 40.0

# Slice placement
set slice_gap 2
set slice_file [file join $flow_dir slices.tsv]

# Placement
# Repair may take SLVT cells, but those with slack to spare go back to LVT
# until the share is under the target, below the limit of 28% of the cells
set slvt_cells {*_ASAP7_75t_SL}
set slvt_target 0.25
set slvt_limit 0.28
set slvt_margin 40.0
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1

# Scan
set scan_chains 16
set fabric_chain 15
set scan_cell_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
                   DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# Clock tree
# Corners from here on: slow for setup, fast for hold, typical for clock slew
set corners {slow SS fast FF typical TT}
set slew_corner typical
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25.0
set clock_max_slew 50.0
# Hold margins. Paths from and to the ports keep 10 ps, more than a timing
# model with a lumped driver reads hold better than the flat block (up to
# 9.1 ps, at scan_in[6]), so that the top's paths timed through the models
# keep their hold. Inside the block, every effect of
# the chip's clock ahead of the clock pins (its slew, source latency and their
# variation) is common to launch and capture, and reconvergence pessimism
# removal takes it out again: a weaker driver on the clock ports moved the
# registers' clock by 19 ps and no internal hold slack by 0.01 ps. The 5 ps
# left inside cover the flow's timing against sign-off's: on paths between
# different clock gates, whose clock paths part early, the flow read hold up
# to 3.9 ps better than sign-off at the fast corner.
set hold_margin 5.0
set port_hold_margin 10.0
# Hold repair alone may use the kit's hold cells, which the don't-use list
# bars with the other fractional drives: they give about twice the delay of a
# buffer of the same width at the fast corner.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Bank clocks lead the registers' mean by the bank lead at the fast corner
# (ps), through chains of buffers a segment (um) apart. The stage delay is a
# first guess, and the best ranked feeds are tried in turn.
set macro_clock_pin clk
set bank_buffer BUFx12f_ASAP7_75t_L
set bank_lead 45.0
# The spec's least lead, which the chosen chain must reach
set bank_lead_floor 32.0
set bank_segment 90.0
set bank_stage_delay 22.0
set bank_trials 12
# A bank's clock gate heads its chain; its delay is a first guess as well
set clock_gate_pattern ICG*
set clock_gate_clock_pin CLK
set clock_gate_output_pin GCLK
set bank_gate_delay 30.0

# Routing
# The stock quarter off every layer's capacity, for the vias and pins of a
# dense row
set route_adjustment 0.25
# Fill of each flavour, as the filler cells must match the implant of the
# cells beside them
set filler_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# Routed repair
set eco_rounds 2
