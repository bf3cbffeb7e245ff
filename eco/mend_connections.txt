# Release 1.6: credits of dropped base rows and the commit at a picture's
# take, from spare cells of release 1.5
#
# cell SPARE NAME          a spare taken off its ties and renamed
# pin NAME PIN NET         a pin of a renamed spare joined to a net
# move INSTANCE PIN NET    a pin of the start design moved to another net
#
# A net is a start net given by its driver (INSTANCE/PIN) or a new net of the
# fix (metal_*). Names are those of the netlist, without escapes. The start
# nets named by their driver are, in the packer: u_packer._2866_/Y the
# inverted drop, u_packer._1985_/Y the inverted new row, u_packer._2016_/Y
# and u_packer._2048_/Y plane bits 0 and 1 of the head beat, and
# rebuffer569/Y the packer's reset; in the row tracker:
# u_rowtrack._3859_/Y and u_rowtrack._4036_/Y the luma and chroma counts of
# initial credits at zero, u_rowtrack._3864_/Y and u_rowtrack._4525_/Y the
# inverted next state of their bit 0, u_rowtrack._5089_/Y the allocation with
# a pending configuration, and rebuffer563/Y and rebuffer564/Y the row
# tracker's reset and its inverse.
#
# The eight flops take both of band9's and one of each of six other groups, so
# that every register still lies within reach of a free spare flop.

# Dropped row starts by plane, registered beside the packer (groups band9
# and band3); the packer's reset clears them. The plane bits load their
# start nets four times in all; a NOR2 and an OAI22 with their inputs joined
# serve as inverters.
cell spare_band9_or2x2_0         metal_drop_block_gate
cell spare_band9_nor2x1_0        metal_drop_start_gate
cell spare_band9_invx2_0         metal_plane_1_inverter
cell spare_band9_and4x1_0        metal_drop_cb_gate
cell spare_band9_nor2x1_1        metal_plane_0_inverter
cell spare_band9_oai22x1_0       metal_plane_1_second_inverter
cell spare_band9_and2x2_1        metal_plane_cr_gate
cell spare_band9_and2x2_0        metal_drop_cr_gate
cell spare_band3_and4x1_0        metal_return_luma_gate
cell spare_band9_invx2_1         metal_drop_cb_inverter
cell spare_band9_invx4_0         metal_drop_cr_inverter
cell spare_band9_sdfhx1_0        u_packer.drop_cb$_DFF_P_
cell spare_band9_sdfhx1_1        u_packer.drop_cr$_DFF_P_
cell spare_band3_sdfhx1_0        u_packer.return_luma$_DFF_P_

pin metal_drop_block_gate A u_packer._1985_/Y
pin metal_drop_block_gate B rebuffer569/Y
pin metal_drop_block_gate Y metal_drop_block
pin metal_drop_start_gate A u_packer._2866_/Y
pin metal_drop_start_gate B metal_drop_block
pin metal_drop_start_gate Y metal_drop_start
pin metal_plane_1_inverter A u_packer._2048_/Y
pin metal_plane_1_inverter Y metal_plane_1_n
pin metal_drop_cb_gate A metal_drop_start
pin metal_drop_cb_gate B u_packer._2016_/Y
pin metal_drop_cb_gate C metal_plane_1_n
pin metal_drop_cb_gate D metal_drop_start
pin metal_drop_cb_gate Y metal_drop_cb_next
pin metal_plane_0_inverter A u_packer._2016_/Y
pin metal_plane_0_inverter B u_packer._2016_/Y
pin metal_plane_0_inverter Y metal_plane_0_n
pin metal_plane_1_second_inverter A1 metal_plane_1_n
pin metal_plane_1_second_inverter A2 metal_plane_1_n
pin metal_plane_1_second_inverter B1 metal_plane_1_n
pin metal_plane_1_second_inverter B2 metal_plane_1_n
pin metal_plane_1_second_inverter Y metal_plane_1
pin metal_plane_cr_gate A metal_plane_0_n
pin metal_plane_cr_gate B metal_plane_1
pin metal_plane_cr_gate Y metal_plane_cr
pin metal_drop_cr_gate A metal_drop_start
pin metal_drop_cr_gate B metal_plane_cr
pin metal_drop_cr_gate Y metal_drop_cr_next
pin metal_return_luma_gate A metal_drop_start
pin metal_return_luma_gate B metal_plane_0_n
pin metal_return_luma_gate C metal_plane_1_n
pin metal_return_luma_gate D metal_drop_start
pin metal_return_luma_gate Y metal_return_luma_next
pin metal_drop_cb_inverter A metal_drop_cb_n
pin metal_drop_cb_inverter Y metal_drop_cb
pin metal_drop_cr_inverter A metal_drop_cr_n
pin metal_drop_cr_inverter Y metal_drop_cr
pin u_packer.drop_cb$_DFF_P_ CLK clkbuf_leaf_36_core_clk/Y
pin u_packer.drop_cb$_DFF_P_ D metal_drop_cb_next
pin u_packer.drop_cb$_DFF_P_ QN metal_drop_cb_n
pin u_packer.drop_cr$_DFF_P_ CLK clkbuf_leaf_36_core_clk/Y
pin u_packer.drop_cr$_DFF_P_ D metal_drop_cr_next
pin u_packer.drop_cr$_DFF_P_ QN metal_drop_cr_n
pin u_packer.return_luma$_DFF_P_ CLK clkbuf_leaf_31_core_clk/Y
pin u_packer.return_luma$_DFF_P_ D metal_return_luma_next
pin u_packer.return_luma$_DFF_P_ QN metal_return_luma_n

# Count of dropped Cb rows ahead of dropped Cr rows, a bit in each of groups
# band8, band2, channel7, band10 and band11, on the free leaf nearest each. A
# bit toggles when every lower bit equals the direction (1 for a Cb row, 0 for
# a Cr row), and the count clears at the packer's reset and at a picture
# grant.
cell spare_band9_nand2x1_0       metal_lead_step_gate
cell spare_band4_nand2x1_0       metal_lead_clear_gate
cell spare_band4_invx4_0         metal_lead_keep_inverter
cell spare_band8_xor2x2_0        metal_lead_match_0_gate
cell spare_band8_and2x2_0        metal_lead_carry_1_gate
cell spare_band8_xnor2x2_0       metal_lead_toggle_0_gate
cell spare_band8_and2x2_1        metal_lead_next_0_gate
cell spare_band2_xor2x2_0        metal_lead_match_1_gate
cell spare_band2_and2x2_0        metal_lead_carry_2_gate
cell spare_band2_xnor2x2_0       metal_lead_toggle_1_gate
cell spare_band2_and2x2_1        metal_lead_next_1_gate
cell spare_channel7_xnor2x2_0    metal_lead_match_2_gate
cell spare_channel7_ao22x1_1     metal_lead_carry_3_gate
cell spare_channel7_xnor2x2_1    metal_lead_toggle_2_gate
cell spare_channel7_and2x2_0     metal_lead_next_2_gate
cell spare_band10_xnor2x2_0      metal_lead_toggle_3_gate
cell spare_band10_and2x2_0       metal_lead_next_3_gate
cell spare_band10_xor2x2_0       metal_lead_match_3_gate
cell spare_band10_and2x2_1       metal_lead_carry_4_gate
cell spare_band11_xnor2x2_0      metal_lead_toggle_4_gate
cell spare_band11_and2x2_0       metal_lead_next_4_gate
cell spare_band8_sdfhx1_0        u_packer.drop_lead[0]$_DFFE_PP_
cell spare_band2_sdfhx1_0        u_packer.drop_lead[1]$_DFFE_PP_
cell spare_channel7_sdfhx1_0     u_packer.drop_lead[2]$_DFFE_PP_
cell spare_band10_sdfhx1_0       u_packer.drop_lead[3]$_DFFE_PP_
cell spare_band11_sdfhx1_0       u_packer.drop_lead[4]$_DFFE_PP_

pin metal_lead_step_gate A metal_drop_cb_n
pin metal_lead_step_gate B metal_drop_cr_n
pin metal_lead_step_gate Y metal_lead_step
pin metal_lead_clear_gate A u_rst.core_rst_q[1]$_DFF_P_/QN
pin metal_lead_clear_gate B u_rowtrack.pic_grant$_DFF_P_/QN
pin metal_lead_clear_gate Y metal_lead_clear
pin metal_lead_keep_inverter A metal_lead_clear
pin metal_lead_keep_inverter Y metal_lead_keep
pin metal_lead_match_0_gate A metal_lead_0_n
pin metal_lead_match_0_gate B metal_drop_cb
pin metal_lead_match_0_gate Y metal_lead_match_0
pin metal_lead_carry_1_gate A metal_lead_step
pin metal_lead_carry_1_gate B metal_lead_match_0
pin metal_lead_carry_1_gate Y metal_lead_carry_1
pin metal_lead_toggle_0_gate A metal_lead_0_n
pin metal_lead_toggle_0_gate B metal_lead_step
pin metal_lead_toggle_0_gate Y metal_lead_toggle_0
pin metal_lead_next_0_gate A metal_lead_toggle_0
pin metal_lead_next_0_gate B metal_lead_keep
pin metal_lead_next_0_gate Y metal_lead_next_0
pin metal_lead_match_1_gate A metal_lead_1_n
pin metal_lead_match_1_gate B metal_drop_cb
pin metal_lead_match_1_gate Y metal_lead_match_1
pin metal_lead_carry_2_gate A metal_lead_carry_1
pin metal_lead_carry_2_gate B metal_lead_match_1
pin metal_lead_carry_2_gate Y metal_lead_carry_2
pin metal_lead_toggle_1_gate A metal_lead_1_n
pin metal_lead_toggle_1_gate B metal_lead_carry_1
pin metal_lead_toggle_1_gate Y metal_lead_toggle_1
pin metal_lead_next_1_gate A metal_lead_toggle_1
pin metal_lead_next_1_gate B metal_lead_keep
pin metal_lead_next_1_gate Y metal_lead_next_1
pin metal_lead_match_2_gate A metal_lead_2_n
pin metal_lead_match_2_gate B metal_drop_cb_n
pin metal_lead_match_2_gate Y metal_lead_match_2
pin metal_lead_carry_3_gate A1 metal_lead_carry_2
pin metal_lead_carry_3_gate A2 metal_lead_match_2
pin metal_lead_carry_3_gate B1 metal_lead_carry_2
pin metal_lead_carry_3_gate B2 metal_lead_match_2
pin metal_lead_carry_3_gate Y metal_lead_carry_3
pin metal_lead_toggle_2_gate A metal_lead_2_n
pin metal_lead_toggle_2_gate B metal_lead_carry_2
pin metal_lead_toggle_2_gate Y metal_lead_toggle_2
pin metal_lead_next_2_gate A metal_lead_toggle_2
pin metal_lead_next_2_gate B metal_lead_keep
pin metal_lead_next_2_gate Y metal_lead_next_2
pin metal_lead_toggle_3_gate A metal_lead_3_n
pin metal_lead_toggle_3_gate B metal_lead_carry_3
pin metal_lead_toggle_3_gate Y metal_lead_toggle_3
pin metal_lead_next_3_gate A metal_lead_toggle_3
pin metal_lead_next_3_gate B metal_lead_keep
pin metal_lead_next_3_gate Y metal_lead_next_3
pin metal_lead_match_3_gate A metal_lead_3_n
pin metal_lead_match_3_gate B metal_drop_cb
pin metal_lead_match_3_gate Y metal_lead_match_3
pin metal_lead_carry_4_gate A metal_lead_carry_3
pin metal_lead_carry_4_gate B metal_lead_match_3
pin metal_lead_carry_4_gate Y metal_lead_carry_4
pin metal_lead_toggle_4_gate A metal_lead_4_n
pin metal_lead_toggle_4_gate B metal_lead_carry_4
pin metal_lead_toggle_4_gate Y metal_lead_toggle_4
pin metal_lead_next_4_gate A metal_lead_toggle_4
pin metal_lead_next_4_gate B metal_lead_keep
pin metal_lead_next_4_gate Y metal_lead_next_4
pin u_packer.drop_lead[0]$_DFFE_PP_ CLK clkbuf_leaf_35_core_clk/Y
pin u_packer.drop_lead[0]$_DFFE_PP_ D metal_lead_next_0
pin u_packer.drop_lead[0]$_DFFE_PP_ QN metal_lead_0_n
pin u_packer.drop_lead[1]$_DFFE_PP_ CLK clkbuf_leaf_35_core_clk/Y
pin u_packer.drop_lead[1]$_DFFE_PP_ D metal_lead_next_1
pin u_packer.drop_lead[1]$_DFFE_PP_ QN metal_lead_1_n
pin u_packer.drop_lead[2]$_DFFE_PP_ CLK clkbuf_leaf_74_core_clk/Y
pin u_packer.drop_lead[2]$_DFFE_PP_ D metal_lead_next_2
pin u_packer.drop_lead[2]$_DFFE_PP_ QN metal_lead_2_n
pin u_packer.drop_lead[3]$_DFFE_PP_ CLK clkbuf_leaf_80_core_clk/Y
pin u_packer.drop_lead[3]$_DFFE_PP_ D metal_lead_next_3
pin u_packer.drop_lead[3]$_DFFE_PP_ QN metal_lead_3_n
pin u_packer.drop_lead[4]$_DFFE_PP_ CLK clkbuf_leaf_67_core_clk/Y
pin u_packer.drop_lead[4]$_DFFE_PP_ D metal_lead_next_4
pin u_packer.drop_lead[4]$_DFFE_PP_ QN metal_lead_4_n

# Scan: each new flop goes between two flops of its clock leaf, and one load
# of a full scan enable branch moves behind a group's buffer with them
cell spare_band9_bufx4_0         metal_scan_en_buffer_band9
cell spare_band3_bufx4_0         metal_scan_en_buffer_band3
cell spare_band8_bufx4_0         metal_scan_en_buffer_band8
cell spare_channel7_bufx4_0      metal_scan_en_buffer_channel7
cell spare_band10_bufx4_0        metal_scan_en_buffer_band10
cell spare_band11_bufx4_0        metal_scan_en_buffer_band11

pin metal_scan_en_buffer_band9 A scan_en_buffer_246/Y
pin metal_scan_en_buffer_band9 Y metal_scan_en_band9
move u_posgen.second_read$_DFF_P_ SE metal_scan_en_band9
pin u_packer.drop_cb$_DFF_P_ SE metal_scan_en_band9
pin u_packer.drop_cb$_DFF_P_ SI u_posgen.second_row[4]$_DFF_P_/QN
move u_posgen.second_row[3]$_DFF_P_ SI metal_drop_cb_n
pin u_packer.drop_cr$_DFF_P_ SE metal_scan_en_band9
pin u_packer.drop_cr$_DFF_P_ SI u_posgen.second_row[3]$_DFF_P_/QN
move u_posgen.second_read$_DFF_P_ SI metal_drop_cr_n

pin metal_scan_en_buffer_band3 A scan_en_buffer_140/Y
pin metal_scan_en_buffer_band3 Y metal_scan_en_band3
move u_linebuf.u_bank_8.second_q$_DFF_P_ SE metal_scan_en_band3
pin u_packer.return_luma$_DFF_P_ SE metal_scan_en_band3
pin u_packer.return_luma$_DFF_P_ SI u_rowtrack.luma_init[3]$_DFFE_PP_/QN
move u_linebuf.u_bank_8.second_q$_DFF_P_ SI metal_return_luma_n

pin metal_scan_en_buffer_band8 A scan_en_buffer_228/Y
pin metal_scan_en_buffer_band8 Y metal_scan_en_band8
move u_packer.skid_count[0]$_DFF_P_ SE metal_scan_en_band8
pin u_packer.drop_lead[0]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[0]$_DFFE_PP_ SI u_packer.ready_seen$_DFF_P_/QN
move u_packer.skid_count[0]$_DFF_P_ SI metal_lead_0_n
pin u_packer.drop_lead[1]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[1]$_DFFE_PP_ SI u_packer.skid_count[0]$_DFF_P_/QN
move u_packer.skid_count[1]$_DFF_P_ SI metal_lead_1_n

pin metal_scan_en_buffer_channel7 A scan_en_buffer_86/Y
pin metal_scan_en_buffer_channel7 Y metal_scan_en_channel7
move u_linebuf.u_bank_7.first_q$_DFF_P_ SE metal_scan_en_channel7
pin u_packer.drop_lead[2]$_DFFE_PP_ SE metal_scan_en_channel7
pin u_packer.drop_lead[2]$_DFFE_PP_ SI u_linebuf.u_bank_5.first_q$_DFF_P_/QN
move u_linebuf.u_bank_7.first_q$_DFF_P_ SI metal_lead_2_n

pin metal_scan_en_buffer_band10 A scan_en_buffer_254/Y
pin metal_scan_en_buffer_band10 Y metal_scan_en_band10
move u_posgen.seq_slot[3]$_DFFE_PP_ SE metal_scan_en_band10
pin u_packer.drop_lead[3]$_DFFE_PP_ SE metal_scan_en_band10
pin u_packer.drop_lead[3]$_DFFE_PP_ SI u_req_0.stale$_DFF_P_/QN
move u_posgen.seq_slot[3]$_DFFE_PP_ SI metal_lead_3_n

pin metal_scan_en_buffer_band11 A scan_en_buffer_288/Y
pin metal_scan_en_buffer_band11 Y metal_scan_en_band11
move u_posgen.hload_q$_DFF_P_ SE metal_scan_en_band11
pin u_packer.drop_lead[4]$_DFFE_PP_ SE metal_scan_en_band11
pin u_packer.drop_lead[4]$_DFFE_PP_ SI u_posgen.copy_at[6]$_DFF_P_/QN
move u_posgen.hload_q$_DFF_P_ SI metal_lead_4_n

# Chroma credit of a dropped Cb row while the count is not negative, or of a
# dropped Cr row while it is not positive (groups band10, band11 and band9)
cell spare_band10_and4x1_0       metal_lead_low_zero_gate
cell spare_band11_and2x2_1       metal_lead_zero_gate
cell spare_band11_invx2_0        metal_lead_4_inverter
cell spare_band11_or2x2_0        metal_lead_not_positive_gate
cell spare_band9_ao22x1_0        metal_return_chroma_gate

pin metal_lead_low_zero_gate A metal_lead_0_n
pin metal_lead_low_zero_gate B metal_lead_1_n
pin metal_lead_low_zero_gate C metal_lead_2_n
pin metal_lead_low_zero_gate D metal_lead_3_n
pin metal_lead_low_zero_gate Y metal_lead_low_zero
pin metal_lead_zero_gate A metal_lead_low_zero
pin metal_lead_zero_gate B metal_lead_4_n
pin metal_lead_zero_gate Y metal_lead_zero
pin metal_lead_4_inverter A metal_lead_4_n
pin metal_lead_4_inverter Y metal_lead_4
pin metal_lead_not_positive_gate A metal_lead_4
pin metal_lead_not_positive_gate B metal_lead_zero
pin metal_lead_not_positive_gate Y metal_lead_not_positive
pin metal_return_chroma_gate A1 metal_drop_cb
pin metal_return_chroma_gate A2 metal_lead_4_n
pin metal_return_chroma_gate B1 metal_drop_cr
pin metal_return_chroma_gate B2 metal_lead_not_positive
pin metal_return_chroma_gate Y metal_return_chroma

# Luma credits still to send: a returned credit holds the count, or sets it
# to 1 from zero; the reset keeps its priority (groups band3 and channel7)
cell spare_band3_or2x2_0         metal_luma_return_gate
cell spare_band3_invx2_0         metal_luma_return_inverter
cell spare_band3_invx2_1         metal_luma_init_0_inverter
cell spare_band3_nor2x1_0        metal_luma_init_0_hold_gate
cell spare_band3_oai22x1_0       metal_luma_init_0_gate
cell spare_band3_nor2x1_1        metal_luma_init_1_hold_gate
cell spare_band3_ao22x1_0        metal_luma_init_1_gate
cell spare_band3_invx4_0         metal_luma_init_2_inverter
cell spare_band3_ao22x1_1        metal_luma_init_2_gate
cell spare_channel7_nor2x1_0     metal_luma_init_3_hold_gate
cell spare_channel7_ao21x1_0     metal_luma_init_3_gate
cell spare_channel7_nor2x1_1     metal_luma_init_4_hold_gate
cell spare_channel7_ao22x1_0     metal_luma_init_4_gate

pin metal_luma_return_gate A metal_return_luma_n
pin metal_luma_return_gate B rebuffer563/Y
pin metal_luma_return_gate Y metal_luma_hold_n
pin metal_luma_return_inverter A metal_luma_hold_n
pin metal_luma_return_inverter Y metal_luma_hold
pin metal_luma_init_0_inverter A u_rowtrack.luma_init[0]$_DFFE_PP_/QN
pin metal_luma_init_0_inverter Y metal_luma_init_0
pin metal_luma_init_0_hold_gate A metal_luma_init_0
pin metal_luma_init_0_hold_gate B u_rowtrack._3859_/Y
pin metal_luma_init_0_hold_gate Y metal_luma_init_0_hold_n
pin metal_luma_init_0_gate A1 metal_luma_hold
pin metal_luma_init_0_gate A2 u_rowtrack._3864_/Y
pin metal_luma_init_0_gate B1 metal_luma_hold_n
pin metal_luma_init_0_gate B2 metal_luma_init_0_hold_n
pin metal_luma_init_0_gate Y metal_luma_init_0_next
pin metal_luma_init_1_hold_gate A metal_luma_hold_n
pin metal_luma_init_1_hold_gate B u_rowtrack.luma_init[1]$_DFFE_PP_/QN
pin metal_luma_init_1_hold_gate Y metal_luma_init_1_held
pin metal_luma_init_1_gate A1 metal_luma_hold_n
pin metal_luma_init_1_gate A2 u_rowtrack._3865_/Y
pin metal_luma_init_1_gate B1 metal_luma_init_1_held
pin metal_luma_init_1_gate B2 metal_luma_init_1_held
pin metal_luma_init_1_gate Y metal_luma_init_1_next
pin metal_luma_init_2_inverter A u_rowtrack.luma_init[2]$_DFFE_PP_/QN
pin metal_luma_init_2_inverter Y metal_luma_init_2
pin metal_luma_init_2_gate A1 metal_luma_hold_n
pin metal_luma_init_2_gate A2 u_rowtrack._3867_/Y
pin metal_luma_init_2_gate B1 metal_luma_hold
pin metal_luma_init_2_gate B2 metal_luma_init_2
pin metal_luma_init_2_gate Y metal_luma_init_2_next
pin metal_luma_init_3_hold_gate A metal_luma_hold_n
pin metal_luma_init_3_hold_gate B u_rowtrack.luma_init[3]$_DFFE_PP_/QN
pin metal_luma_init_3_hold_gate Y metal_luma_init_3_held
pin metal_luma_init_3_gate A1 metal_luma_hold_n
pin metal_luma_init_3_gate A2 u_rowtrack._3870_/Y
pin metal_luma_init_3_gate B metal_luma_init_3_held
pin metal_luma_init_3_gate Y metal_luma_init_3_next
pin metal_luma_init_4_hold_gate A metal_luma_hold_n
pin metal_luma_init_4_hold_gate B u_rowtrack.luma_init[4]$_DFFE_PP_/QN
pin metal_luma_init_4_hold_gate Y metal_luma_init_4_held
pin metal_luma_init_4_gate A1 metal_luma_hold_n
pin metal_luma_init_4_gate A2 u_rowtrack._3871_/Y
pin metal_luma_init_4_gate B1 metal_luma_init_4_held
pin metal_luma_init_4_gate B2 metal_luma_init_4_held
pin metal_luma_init_4_gate Y metal_luma_init_4_next
move u_rowtrack.luma_init[0]$_DFFE_PP_ D metal_luma_init_0_next
move u_rowtrack.luma_init[1]$_DFFE_PP_ D metal_luma_init_1_next
move u_rowtrack.luma_init[2]$_DFFE_PP_ D metal_luma_init_2_next
move u_rowtrack.luma_init[3]$_DFFE_PP_ D metal_luma_init_3_next
move u_rowtrack.luma_init[4]$_DFFE_PP_ D metal_luma_init_4_next

# Chroma credits still to send, likewise (groups band9 and band2)
cell spare_band9_nand2x1_1       metal_chroma_return_gate
cell spare_band2_invx2_0         metal_chroma_return_inverter
cell spare_band2_invx2_1         metal_chroma_init_0_inverter
cell spare_band2_nor2x1_0        metal_chroma_init_0_hold_gate
cell spare_band2_oai22x1_0       metal_chroma_init_0_gate
cell spare_band2_nor2x1_1        metal_chroma_init_1_hold_gate
cell spare_band2_ao22x1_0        metal_chroma_init_1_gate
cell spare_band2_invx4_0         metal_chroma_init_2_inverter
cell spare_band2_ao22x1_1        metal_chroma_init_2_gate
cell spare_band2_nand2x1_0       metal_chroma_init_3_keep_gate
cell spare_band2_or2x2_0         metal_chroma_init_3_hold_gate
cell spare_band2_nand2x1_1       metal_chroma_init_3_gate

pin metal_chroma_return_gate A metal_return_chroma
pin metal_chroma_return_gate B rebuffer564/Y
pin metal_chroma_return_gate Y metal_chroma_hold_n
pin metal_chroma_return_inverter A metal_chroma_hold_n
pin metal_chroma_return_inverter Y metal_chroma_hold
pin metal_chroma_init_0_inverter A u_rowtrack.chroma_init[0]$_DFFE_PP_/QN
pin metal_chroma_init_0_inverter Y metal_chroma_init_0
pin metal_chroma_init_0_hold_gate A metal_chroma_init_0
pin metal_chroma_init_0_hold_gate B u_rowtrack._4036_/Y
pin metal_chroma_init_0_hold_gate Y metal_chroma_init_0_hold_n
pin metal_chroma_init_0_gate A1 metal_chroma_hold
pin metal_chroma_init_0_gate A2 u_rowtrack._4525_/Y
pin metal_chroma_init_0_gate B1 metal_chroma_hold_n
pin metal_chroma_init_0_gate B2 metal_chroma_init_0_hold_n
pin metal_chroma_init_0_gate Y metal_chroma_init_0_next
pin metal_chroma_init_1_hold_gate A metal_chroma_hold_n
pin metal_chroma_init_1_hold_gate B u_rowtrack.chroma_init[1]$_DFFE_PP_/QN
pin metal_chroma_init_1_hold_gate Y metal_chroma_init_1_held
pin metal_chroma_init_1_gate A1 metal_chroma_hold_n
pin metal_chroma_init_1_gate A2 u_rowtrack._4526_/Y
pin metal_chroma_init_1_gate B1 metal_chroma_init_1_held
pin metal_chroma_init_1_gate B2 metal_chroma_init_1_held
pin metal_chroma_init_1_gate Y metal_chroma_init_1_next
pin metal_chroma_init_2_inverter A u_rowtrack.chroma_init[2]$_DFFE_PP_/QN
pin metal_chroma_init_2_inverter Y metal_chroma_init_2
pin metal_chroma_init_2_gate A1 metal_chroma_hold_n
pin metal_chroma_init_2_gate A2 u_rowtrack._4528_/Y
pin metal_chroma_init_2_gate B1 metal_chroma_hold
pin metal_chroma_init_2_gate B2 metal_chroma_init_2
pin metal_chroma_init_2_gate Y metal_chroma_init_2_next
pin metal_chroma_init_3_keep_gate A metal_chroma_hold_n
pin metal_chroma_init_3_keep_gate B u_rowtrack._4529_/Y
pin metal_chroma_init_3_keep_gate Y metal_chroma_init_3_kept_n
pin metal_chroma_init_3_hold_gate A metal_chroma_hold_n
pin metal_chroma_init_3_hold_gate B u_rowtrack.chroma_init[3]$_DFFE_PP_/QN
pin metal_chroma_init_3_hold_gate Y metal_chroma_init_3_held_n
pin metal_chroma_init_3_gate A metal_chroma_init_3_kept_n
pin metal_chroma_init_3_gate B metal_chroma_init_3_held_n
pin metal_chroma_init_3_gate Y metal_chroma_init_3_next
move u_rowtrack.chroma_init[0]$_DFFE_PP_ D metal_chroma_init_0_next
move u_rowtrack.chroma_init[1]$_DFFE_PP_ D metal_chroma_init_1_next
move u_rowtrack.chroma_init[2]$_DFFE_PP_ D metal_chroma_init_2_next
move u_rowtrack.chroma_init[3]$_DFFE_PP_ D metal_chroma_init_3_next

# The take of the pending configuration acts at the allocation edge itself:
# the crossing's pending flag reads the allocation's AND in place of the
# register that followed it (group band4)
cell spare_band4_invx2_1         metal_cfg_take_inverter

pin metal_cfg_take_inverter A u_rowtrack._5089_/Y
pin metal_cfg_take_inverter Y metal_cfg_take_n
move u_cdc._303_ A2 metal_cfg_take_n

# The take's register drives only its chain link now. Its data input moves
# to the scan enable behind band4's buffer, 0 in functional mode, so that it
# holds 0 and no longer looks like a copy of the picture grant. Its own
# branch has no room for another load.
move u_rowtrack.cfg_take$_DFF_P_ D metal_scan_en_buffer_band4/Y
