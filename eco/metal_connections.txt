# Release 1.5: STATUS[12] (ERR_ZERO) from spare cells of release 1.4
#
# cell SPARE NAME          a spare taken off its ties and renamed
# pin NAME PIN NET         a pin of a renamed spare joined to a net
# move INSTANCE PIN NET    a pin of the start design moved to another net
#
# A net is a start net given by its driver (INSTANCE/PIN) or a new net of the
# fix (metal_*). Names are those of the netlist, without escapes.

# Set, hold and reset of the sticky bit, in the middle band (group band4)
cell spare_band4_oai22x1_0 metal_err_zero_set_gate
cell spare_band4_invx2_0   metal_err_zero_inverter
cell spare_band4_ao21x1_0  metal_err_zero_keep_gate
cell spare_band4_and2x2_0  metal_err_zero_reset_gate
cell spare_band4_sdfhx1_1  err_flags[4]$_DFF_P_
cell spare_band4_bufx4_0   metal_scan_en_buffer_band4

pin metal_err_zero_set_gate A1 u_req_0.err_band$_DFF_P_/QN
pin metal_err_zero_set_gate A2 u_sched.g_block[0].zero_q$_DFF_P_/QN
pin metal_err_zero_set_gate B1 u_req_1.err_band$_DFF_P_/QN
pin metal_err_zero_set_gate B2 u_sched.g_block[1].zero_q$_DFF_P_/QN
pin metal_err_zero_set_gate Y metal_err_zero_set

pin err_flags[4]$_DFF_P_ CLK clkbuf_leaf_79_core_clk/Y
pin err_flags[4]$_DFF_P_ D metal_err_zero_next
pin err_flags[4]$_DFF_P_ QN metal_err_zero_n
pin err_flags[4]$_DFF_P_ SE metal_scan_en_band4
pin err_flags[4]$_DFF_P_ SI u_req_0.err_chroma_height$_DFF_P_/QN

pin metal_err_zero_inverter A metal_err_zero_n
pin metal_err_zero_inverter Y metal_err_zero

pin metal_err_zero_keep_gate A1 metal_err_zero
pin metal_err_zero_keep_gate A2 u_cdc.err_clear$_DFF_P_/QN
pin metal_err_zero_keep_gate B metal_err_zero_set
pin metal_err_zero_keep_gate Y metal_err_zero_kept

pin metal_err_zero_reset_gate A metal_err_zero_kept
pin metal_err_zero_reset_gate B rebuffer565/Y
pin metal_err_zero_reset_gate Y metal_err_zero_next

# Scan: the new flop goes between two flops of its clock leaf, and one load
# of a full scan enable branch moves behind the group's buffer with it
move err_flags[0]$_DFF_P_ SI metal_err_zero_n
pin metal_scan_en_buffer_band4 A scan_en_buffer_128/Y
pin metal_scan_en_buffer_band4 Y metal_scan_en_band4
move u_req_1.s2_high[11]$_DFF_P_ SE metal_scan_en_band4

# Two-flop synchronizer into hclk: the first stage in group band5 and the
# second beside the read register in group open3, so that each group keeps a
# free flop. Each stage goes between two flops of its clock leaf, and each
# group's buffer takes one load of a full scan enable branch with it.
cell spare_band5_sdfhx1_0  u_cdc.u_sync_status.meta_q[6]$_DFF_P_
cell spare_band5_invx2_0   metal_status_zero_inverter
cell spare_band5_bufx4_0   metal_scan_en_buffer_band5
cell spare_open3_sdfhx1_0  u_cdc.u_sync_status.sync_q[6]$_DFF_P_
cell spare_open3_bufx4_0   metal_scan_en_buffer_open3

pin u_cdc.u_sync_status.meta_q[6]$_DFF_P_ CLK clkbuf_leaf_3_hclk/Y
pin u_cdc.u_sync_status.meta_q[6]$_DFF_P_ D metal_err_zero
pin u_cdc.u_sync_status.meta_q[6]$_DFF_P_ QN metal_status_zero_meta_n
pin u_cdc.u_sync_status.meta_q[6]$_DFF_P_ SE metal_scan_en_band5
pin u_cdc.u_sync_status.meta_q[6]$_DFF_P_ SI u_cdc.u_sync_status.sync_q[3]$_DFF_P_/QN
move u_cdc.u_sync_status.sync_q[0]$_DFF_P_ SI metal_status_zero_meta_n

pin metal_status_zero_inverter A metal_status_zero_meta_n
pin metal_status_zero_inverter Y metal_status_zero_meta

pin u_cdc.u_sync_status.sync_q[6]$_DFF_P_ CLK clkbuf_leaf_6_hclk/Y
pin u_cdc.u_sync_status.sync_q[6]$_DFF_P_ D metal_status_zero_meta
pin u_cdc.u_sync_status.sync_q[6]$_DFF_P_ QN metal_status_zero_n
pin u_cdc.u_sync_status.sync_q[6]$_DFF_P_ SE metal_scan_en_open3
pin u_cdc.u_sync_status.sync_q[6]$_DFF_P_ SI u_cdc.request$_DFFE_PP_/QN
move u_cdc.u_sync_status.sync_q[4]$_DFF_P_ SI metal_status_zero_n

pin metal_scan_en_buffer_band5 A scan_en_buffer_117/Y
pin metal_scan_en_buffer_band5 Y metal_scan_en_band5
move u_aligner.st08_shift[54]$_DFF_P_ SE metal_scan_en_band5

pin metal_scan_en_buffer_open3 A scan_en_buffer_63/Y
pin metal_scan_en_buffer_open3 Y metal_scan_en_open3
move u_ahb.hreadyout_q$_SDFF_PP1_ SE metal_scan_en_open3

# STATUS read data bit 12, beside the read register (group open3)
cell spare_open3_nor2x1_0  metal_status_zero_read_gate
cell spare_open3_or2x2_0   metal_hrdata_12_gate

pin metal_status_zero_read_gate A metal_status_zero_n
pin metal_status_zero_read_gate B u_ahb._285_/Y
pin metal_status_zero_read_gate Y metal_status_zero_read

pin metal_hrdata_12_gate A u_ahb._345_/Y
pin metal_hrdata_12_gate B metal_status_zero_read
pin metal_hrdata_12_gate Y metal_hrdata_12

move u_ahb.hrdata_q[12]$_SDFFE_PP0P_ D metal_hrdata_12
