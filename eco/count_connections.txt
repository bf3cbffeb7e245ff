# Release 1.6: a count of dropped Cb rows ahead of dropped Cr rows that is
# exact over 12 bits, from spare cells of release 1.6's first mend
#
# cell SPARE NAME          a spare taken off its ties and renamed
# pin NAME PIN NET         a pin of a renamed spare joined to a net
# move INSTANCE PIN NET    a pin of the start design moved to another net
#
# A net is a start net given by its driver (INSTANCE/PIN), a net of the
# first mend or a new net (metal_*). Names are those of the netlist, without
# escapes. The first mend's count holds bits 0 to 4 (metal_lead_0_n to
# metal_lead_4_n, inverted), metal_lead_4 is bit 4, metal_lead_zero is high
# while bits 0 to 4 are zero, and metal_lead_keep is low at the packer's
# reset and at a picture grant.
#
# Bits 5 to 11 take the flops of groups band0, band1, band6 and band7, which
# leaves a free flop within reach of every register. No free clock leaf runs
# there. Leaf 23 passes them on its way to the port registers' clock gate, so
# band0's buffer takes it to the seven flops, one buffer stage as leaf 35 is
# below leaf 26, and the flops are clocked about as late as leaf 35's.

# A dropped Cb row carries into bit 5 when bits 0 to 4 are all one, and a
# dropped Cr row alone borrows from it when they are all zero. Strong
# inverters drive both and the clear to the seven bits in the west (groups
# band8 and band10, and the inverters of band1, band0 and band6).
cell spare_band8_nor2x1_0        metal_lead_ones_01_gate
cell spare_band10_nor2x1_0       metal_lead_ones_23_gate
cell spare_band8_and4x1_0        metal_lead_ones_gate
cell spare_band8_nand2x1_0       metal_lead_up_gate
cell spare_band8_nand2x1_1       metal_lead_down_zero_gate
cell spare_band8_or2x2_0         metal_lead_down_gate
cell spare_band1_invx4_0         metal_lead_up_inverter
cell spare_band0_invx4_0         metal_lead_down_inverter
cell spare_band6_invx4_0         metal_lead_clear_inverter
cell spare_band0_bufx4_0         metal_lead_clock_buffer

pin metal_lead_ones_01_gate A metal_lead_0_n
pin metal_lead_ones_01_gate B metal_lead_1_n
pin metal_lead_ones_01_gate Y metal_lead_ones_01
pin metal_lead_ones_23_gate A metal_lead_2_n
pin metal_lead_ones_23_gate B metal_lead_3_n
pin metal_lead_ones_23_gate Y metal_lead_ones_23
pin metal_lead_ones_gate A metal_lead_ones_01
pin metal_lead_ones_gate B metal_lead_ones_23
pin metal_lead_ones_gate C metal_lead_4
pin metal_lead_ones_gate D metal_lead_4
pin metal_lead_ones_gate Y metal_lead_ones
pin metal_lead_up_gate A metal_drop_cb
pin metal_lead_up_gate B metal_lead_ones
pin metal_lead_up_gate Y metal_lead_up_n
pin metal_lead_down_zero_gate A metal_drop_cr
pin metal_lead_down_zero_gate B metal_lead_zero
pin metal_lead_down_zero_gate Y metal_lead_down_zero_n
pin metal_lead_down_gate A metal_drop_cb
pin metal_lead_down_gate B metal_lead_down_zero_n
pin metal_lead_down_gate Y metal_lead_down_n
pin metal_lead_up_inverter A metal_lead_up_n
pin metal_lead_up_inverter Y metal_lead_up
pin metal_lead_down_inverter A metal_lead_down_n
pin metal_lead_down_inverter Y metal_lead_down
pin metal_lead_clear_inverter A metal_lead_keep
pin metal_lead_clear_inverter Y metal_lead_clear_west
pin metal_lead_clock_buffer A clkbuf_leaf_23_core_clk/Y
pin metal_lead_clock_buffer Y metal_lead_clock

# Bits 5 to 11. A bit toggles when the carry or the borrow reaches it, that
# is, when every bit from 5 up to it is one for a carry or zero for a
# borrow, and the count clears at the packer's reset and at a picture
# grant. The runs of ones and zeros are formed from the flops alone, so
# only the carry and the borrow come late.
cell spare_band1_invx2_0         metal_lead_5_inverter
cell spare_band1_or2x2_0         metal_lead_carry_5_gate
cell spare_band1_xnor2x2_0       metal_lead_next_5_inverted_gate
cell spare_band1_nor2x1_0        metal_lead_next_5_gate
cell spare_band1_invx2_1         metal_lead_6_inverter
cell spare_band1_ao22x1_0        metal_lead_carry_6_gate
cell spare_band1_xnor2x2_1       metal_lead_next_6_inverted_gate
cell spare_band1_nor2x1_1        metal_lead_next_6_gate
cell spare_band0_invx2_0         metal_lead_7_inverter
cell spare_band0_ao22x1_0        metal_lead_carry_7_gate
cell spare_band0_xnor2x2_0       metal_lead_next_7_inverted_gate
cell spare_band0_nor2x1_0        metal_lead_next_7_gate
cell spare_band0_invx2_1         metal_lead_8_inverter
cell spare_band0_ao22x1_1        metal_lead_carry_8_gate
cell spare_band0_xnor2x2_1       metal_lead_next_8_inverted_gate
cell spare_band0_nor2x1_1        metal_lead_next_8_gate
cell spare_band6_invx2_0         metal_lead_9_inverter
cell spare_band6_ao22x1_0        metal_lead_carry_9_gate
cell spare_band6_xnor2x2_0       metal_lead_next_9_inverted_gate
cell spare_band6_nor2x1_0        metal_lead_next_9_gate
cell spare_band7_invx2_0         metal_lead_10_inverter
cell spare_band7_ao22x1_0        metal_lead_carry_10_gate
cell spare_band7_xnor2x2_0       metal_lead_next_10_inverted_gate
cell spare_band7_nor2x1_0        metal_lead_next_10_gate
cell spare_band7_invx2_1         metal_lead_11_inverter
cell spare_band7_ao22x1_1        metal_lead_carry_11_gate
cell spare_band7_xnor2x2_1       metal_lead_next_11_inverted_gate
cell spare_band7_nor2x1_1        metal_lead_next_11_gate
cell spare_band1_and2x2_0        metal_lead_ones_6_gate
cell spare_band1_and2x2_1        metal_lead_zeros_6_gate
cell spare_band0_and2x2_0        metal_lead_ones_7_gate
cell spare_band0_and2x2_1        metal_lead_zeros_7_gate
cell spare_band0_and4x1_0        metal_lead_ones_8_gate
cell spare_band1_and4x1_0        metal_lead_zeros_8_gate
cell spare_band6_and2x2_0        metal_lead_ones_9_gate
cell spare_band6_and2x2_1        metal_lead_zeros_9_gate
cell spare_band7_and2x2_0        metal_lead_ones_10_gate
cell spare_band7_and2x2_1        metal_lead_zeros_10_gate
cell spare_band1_sdfhx1_0        u_packer.drop_lead[5]$_DFFE_PP_
cell spare_band1_sdfhx1_1        u_packer.drop_lead[6]$_DFFE_PP_
cell spare_band0_sdfhx1_0        u_packer.drop_lead[7]$_DFFE_PP_
cell spare_band0_sdfhx1_1        u_packer.drop_lead[8]$_DFFE_PP_
cell spare_band6_sdfhx1_0        u_packer.drop_lead[9]$_DFFE_PP_
cell spare_band7_sdfhx1_0        u_packer.drop_lead[10]$_DFFE_PP_
cell spare_band7_sdfhx1_1        u_packer.drop_lead[11]$_DFFE_PP_

pin metal_lead_5_inverter A metal_lead_5_n
pin metal_lead_5_inverter Y metal_lead_5
pin metal_lead_carry_5_gate A metal_lead_up
pin metal_lead_carry_5_gate B metal_lead_down
pin metal_lead_carry_5_gate Y metal_lead_carry_5
pin metal_lead_next_5_inverted_gate A metal_lead_5
pin metal_lead_next_5_inverted_gate B metal_lead_carry_5
pin metal_lead_next_5_inverted_gate Y metal_lead_next_5_n
pin metal_lead_next_5_gate A metal_lead_next_5_n
pin metal_lead_next_5_gate B metal_lead_clear_west
pin metal_lead_next_5_gate Y metal_lead_next_5
pin metal_lead_6_inverter A metal_lead_6_n
pin metal_lead_6_inverter Y metal_lead_6
pin metal_lead_carry_6_gate A1 metal_lead_up
pin metal_lead_carry_6_gate A2 metal_lead_5
pin metal_lead_carry_6_gate B1 metal_lead_down
pin metal_lead_carry_6_gate B2 metal_lead_5_n
pin metal_lead_carry_6_gate Y metal_lead_carry_6
pin metal_lead_next_6_inverted_gate A metal_lead_6
pin metal_lead_next_6_inverted_gate B metal_lead_carry_6
pin metal_lead_next_6_inverted_gate Y metal_lead_next_6_n
pin metal_lead_next_6_gate A metal_lead_next_6_n
pin metal_lead_next_6_gate B metal_lead_clear_west
pin metal_lead_next_6_gate Y metal_lead_next_6
pin metal_lead_7_inverter A metal_lead_7_n
pin metal_lead_7_inverter Y metal_lead_7
pin metal_lead_carry_7_gate A1 metal_lead_up
pin metal_lead_carry_7_gate A2 metal_lead_ones_6
pin metal_lead_carry_7_gate B1 metal_lead_down
pin metal_lead_carry_7_gate B2 metal_lead_zeros_6
pin metal_lead_carry_7_gate Y metal_lead_carry_7
pin metal_lead_next_7_inverted_gate A metal_lead_7
pin metal_lead_next_7_inverted_gate B metal_lead_carry_7
pin metal_lead_next_7_inverted_gate Y metal_lead_next_7_n
pin metal_lead_next_7_gate A metal_lead_next_7_n
pin metal_lead_next_7_gate B metal_lead_clear_west
pin metal_lead_next_7_gate Y metal_lead_next_7
pin metal_lead_8_inverter A metal_lead_8_n
pin metal_lead_8_inverter Y metal_lead_8
pin metal_lead_carry_8_gate A1 metal_lead_up
pin metal_lead_carry_8_gate A2 metal_lead_ones_7
pin metal_lead_carry_8_gate B1 metal_lead_down
pin metal_lead_carry_8_gate B2 metal_lead_zeros_7
pin metal_lead_carry_8_gate Y metal_lead_carry_8
pin metal_lead_next_8_inverted_gate A metal_lead_8
pin metal_lead_next_8_inverted_gate B metal_lead_carry_8
pin metal_lead_next_8_inverted_gate Y metal_lead_next_8_n
pin metal_lead_next_8_gate A metal_lead_next_8_n
pin metal_lead_next_8_gate B metal_lead_clear_west
pin metal_lead_next_8_gate Y metal_lead_next_8
pin metal_lead_9_inverter A metal_lead_9_n
pin metal_lead_9_inverter Y metal_lead_9
pin metal_lead_carry_9_gate A1 metal_lead_up
pin metal_lead_carry_9_gate A2 metal_lead_ones_8
pin metal_lead_carry_9_gate B1 metal_lead_down
pin metal_lead_carry_9_gate B2 metal_lead_zeros_8
pin metal_lead_carry_9_gate Y metal_lead_carry_9
pin metal_lead_next_9_inverted_gate A metal_lead_9
pin metal_lead_next_9_inverted_gate B metal_lead_carry_9
pin metal_lead_next_9_inverted_gate Y metal_lead_next_9_n
pin metal_lead_next_9_gate A metal_lead_next_9_n
pin metal_lead_next_9_gate B metal_lead_clear_west
pin metal_lead_next_9_gate Y metal_lead_next_9
pin metal_lead_10_inverter A metal_lead_10_n
pin metal_lead_10_inverter Y metal_lead_10
pin metal_lead_carry_10_gate A1 metal_lead_up
pin metal_lead_carry_10_gate A2 metal_lead_ones_9
pin metal_lead_carry_10_gate B1 metal_lead_down
pin metal_lead_carry_10_gate B2 metal_lead_zeros_9
pin metal_lead_carry_10_gate Y metal_lead_carry_10
pin metal_lead_next_10_inverted_gate A metal_lead_10
pin metal_lead_next_10_inverted_gate B metal_lead_carry_10
pin metal_lead_next_10_inverted_gate Y metal_lead_next_10_n
pin metal_lead_next_10_gate A metal_lead_next_10_n
pin metal_lead_next_10_gate B metal_lead_clear_west
pin metal_lead_next_10_gate Y metal_lead_next_10
pin metal_lead_11_inverter A metal_lead_11_n
pin metal_lead_11_inverter Y metal_lead_11
pin metal_lead_carry_11_gate A1 metal_lead_up
pin metal_lead_carry_11_gate A2 metal_lead_ones_10
pin metal_lead_carry_11_gate B1 metal_lead_down
pin metal_lead_carry_11_gate B2 metal_lead_zeros_10
pin metal_lead_carry_11_gate Y metal_lead_carry_11
pin metal_lead_next_11_inverted_gate A metal_lead_11
pin metal_lead_next_11_inverted_gate B metal_lead_carry_11
pin metal_lead_next_11_inverted_gate Y metal_lead_next_11_n
pin metal_lead_next_11_gate A metal_lead_next_11_n
pin metal_lead_next_11_gate B metal_lead_clear_west
pin metal_lead_next_11_gate Y metal_lead_next_11
pin metal_lead_ones_6_gate A metal_lead_5
pin metal_lead_ones_6_gate B metal_lead_6
pin metal_lead_ones_6_gate Y metal_lead_ones_6
pin metal_lead_zeros_6_gate A metal_lead_5_n
pin metal_lead_zeros_6_gate B metal_lead_6_n
pin metal_lead_zeros_6_gate Y metal_lead_zeros_6
pin metal_lead_ones_7_gate A metal_lead_ones_6
pin metal_lead_ones_7_gate B metal_lead_7
pin metal_lead_ones_7_gate Y metal_lead_ones_7
pin metal_lead_zeros_7_gate A metal_lead_zeros_6
pin metal_lead_zeros_7_gate B metal_lead_7_n
pin metal_lead_zeros_7_gate Y metal_lead_zeros_7
pin metal_lead_ones_8_gate A metal_lead_ones_6
pin metal_lead_ones_8_gate B metal_lead_7
pin metal_lead_ones_8_gate C metal_lead_8
pin metal_lead_ones_8_gate D metal_lead_8
pin metal_lead_ones_8_gate Y metal_lead_ones_8
pin metal_lead_zeros_8_gate A metal_lead_5_n
pin metal_lead_zeros_8_gate B metal_lead_6_n
pin metal_lead_zeros_8_gate C metal_lead_7_n
pin metal_lead_zeros_8_gate D metal_lead_8_n
pin metal_lead_zeros_8_gate Y metal_lead_zeros_8
pin metal_lead_ones_9_gate A metal_lead_ones_8
pin metal_lead_ones_9_gate B metal_lead_9
pin metal_lead_ones_9_gate Y metal_lead_ones_9
pin metal_lead_zeros_9_gate A metal_lead_zeros_8
pin metal_lead_zeros_9_gate B metal_lead_9_n
pin metal_lead_zeros_9_gate Y metal_lead_zeros_9
pin metal_lead_ones_10_gate A metal_lead_ones_9
pin metal_lead_ones_10_gate B metal_lead_10
pin metal_lead_ones_10_gate Y metal_lead_ones_10
pin metal_lead_zeros_10_gate A metal_lead_zeros_9
pin metal_lead_zeros_10_gate B metal_lead_10_n
pin metal_lead_zeros_10_gate Y metal_lead_zeros_10
pin u_packer.drop_lead[5]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[5]$_DFFE_PP_ D metal_lead_next_5
pin u_packer.drop_lead[5]$_DFFE_PP_ QN metal_lead_5_n
pin u_packer.drop_lead[6]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[6]$_DFFE_PP_ D metal_lead_next_6
pin u_packer.drop_lead[6]$_DFFE_PP_ QN metal_lead_6_n
pin u_packer.drop_lead[7]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[7]$_DFFE_PP_ D metal_lead_next_7
pin u_packer.drop_lead[7]$_DFFE_PP_ QN metal_lead_7_n
pin u_packer.drop_lead[8]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[8]$_DFFE_PP_ D metal_lead_next_8
pin u_packer.drop_lead[8]$_DFFE_PP_ QN metal_lead_8_n
pin u_packer.drop_lead[9]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[9]$_DFFE_PP_ D metal_lead_next_9
pin u_packer.drop_lead[9]$_DFFE_PP_ QN metal_lead_9_n
pin u_packer.drop_lead[10]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[10]$_DFFE_PP_ D metal_lead_next_10
pin u_packer.drop_lead[10]$_DFFE_PP_ QN metal_lead_10_n
pin u_packer.drop_lead[11]$_DFFE_PP_ CLK metal_lead_clock
pin u_packer.drop_lead[11]$_DFFE_PP_ D metal_lead_next_11
pin u_packer.drop_lead[11]$_DFFE_PP_ QN metal_lead_11_n

# Scan: the seven flops follow one another after bit 1, ahead of the skid
# count, whose outputs are too near their limit to take a longer wire, on
# the scan enable behind band8's buffer
pin u_packer.drop_lead[5]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[5]$_DFFE_PP_ SI metal_lead_1_n
pin u_packer.drop_lead[6]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[6]$_DFFE_PP_ SI metal_lead_5_n
pin u_packer.drop_lead[7]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[7]$_DFFE_PP_ SI metal_lead_6_n
pin u_packer.drop_lead[8]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[8]$_DFFE_PP_ SI metal_lead_7_n
pin u_packer.drop_lead[9]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[9]$_DFFE_PP_ SI metal_lead_8_n
pin u_packer.drop_lead[10]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[10]$_DFFE_PP_ SI metal_lead_9_n
pin u_packer.drop_lead[11]$_DFFE_PP_ SE metal_scan_en_band8
pin u_packer.drop_lead[11]$_DFFE_PP_ SI metal_lead_10_n
move u_packer.skid_count[1]$_DFF_P_ SI metal_lead_11_n

# Chroma credit: bit 11 is the sign, and the count is zero when bits 0 to 4
# and bits 5 to 11 are. Strong drivers in band7 and band1 take the sign, its
# inverse and the upper bits' zero east to band9. The first mend's OR2 of bit
# 4 and the low bits' zero (metal_lead_not_positive_gate) drives nothing
# now, and stays on its inputs.
cell spare_band7_and4x1_0        metal_lead_upper_zero_gate
cell spare_band7_bufx4_0         metal_lead_upper_zero_buffer
cell spare_band1_bufx4_0         metal_lead_11_buffer
cell spare_band7_invx4_0         metal_lead_11_second_inverter
cell spare_band9_ao22x1_1        metal_lead_not_positive_12_gate

pin metal_lead_upper_zero_gate A metal_lead_zeros_8
pin metal_lead_upper_zero_gate B metal_lead_9_n
pin metal_lead_upper_zero_gate C metal_lead_10_n
pin metal_lead_upper_zero_gate D metal_lead_11_n
pin metal_lead_upper_zero_gate Y metal_lead_upper_zero
pin metal_lead_upper_zero_buffer A metal_lead_upper_zero
pin metal_lead_upper_zero_buffer Y metal_lead_upper_zero_east
pin metal_lead_11_buffer A metal_lead_11
pin metal_lead_11_buffer Y metal_lead_11_east
pin metal_lead_11_second_inverter A metal_lead_11
pin metal_lead_11_second_inverter Y metal_lead_11_east_n
pin metal_lead_not_positive_12_gate A1 metal_lead_zero
pin metal_lead_not_positive_12_gate A2 metal_lead_upper_zero_east
pin metal_lead_not_positive_12_gate B1 metal_lead_11_east
pin metal_lead_not_positive_12_gate B2 metal_lead_11_east
pin metal_lead_not_positive_12_gate Y metal_lead_not_positive_12
move metal_return_chroma_gate A2 metal_lead_11_east_n
move metal_return_chroma_gate B2 metal_lead_not_positive_12
