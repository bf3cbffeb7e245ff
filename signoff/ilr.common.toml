# Modes, macros, goals, scan, crossings, allowances and power of the block,
# shared by the sign-off of release 1.2's database and of the change on it

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# Standard-cell area with the repair that the fast grade needs; the hold
# cells' own count has no figure here and is held by the flow's check
[[goal]]
figure = "cell_area_um2"
max = 7400

# Scan is inserted in the layout: flops swapped after the floorplan, chains
# stitched by location after global placement and again by clock leaf once
# the tree stands
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so the RTL leaves scan_in unread and ties scan_out low"

# The core reset may be asserted at any time, and passes a two-flop
# synchronizer before it is distributed
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n is asynchronous and reaches only the core reset synchronizer"

# Each domain's reset reaches the other through a two-flop synchronizer, so
# that both ends of the configuration handshake clear together
[[crossing]]
scheme = "synchroniser"
from = ["u_rst.core_rst_q*", "u_rst.hrst_q*"]
reason = "resets seen in the other domain"

# Configuration handshake: the request toggle goes to the core domain, and the
# acknowledge, the pending flag and the sticky error bits come back to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request$*", "u_cdc.request_seen*", "u_cdc.cfg_pending_valid*", "err_flags*"]
reason = "toggle handshake and status, each bit through its own two-flop synchronizer"

# The shadow registers hold the committed configuration from the commit until
# the acknowledge, and the core domain loads them only in the cycle after the
# synchronized request toggles
[[crossing]]
scheme = "qualified"
from = ["u_cdc.shadow_cfg*", "u_cdc.shadow_flags*"]
reason = "configuration words held stable while the synchronized toggle qualifies their capture"

# The base stream carries 10-bit samples in 16-bit containers, whose top six
# bits are ignored
[[allow]]
what = "unread_input"
names = ["bl_tdata[10]", "bl_tdata[11]", "bl_tdata[12]", "bl_tdata[13]", "bl_tdata[14]", "bl_tdata[15]",
         "bl_tdata[26]", "bl_tdata[27]", "bl_tdata[28]", "bl_tdata[29]", "bl_tdata[30]", "bl_tdata[31]",
         "bl_tdata[42]", "bl_tdata[43]", "bl_tdata[44]", "bl_tdata[45]", "bl_tdata[46]", "bl_tdata[47]",
         "bl_tdata[58]", "bl_tdata[59]", "bl_tdata[60]", "bl_tdata[61]", "bl_tdata[62]", "bl_tdata[63]"]
reason = "the top six bits of each 16-bit sample container are ignored, as the interface specifies"

# Every access works on the whole word, and IDLE and BUSY are answered alike,
# as are NONSEQ and SEQ
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "HADDR[1:0] is ignored, and only HTRANS[1] tells a transfer from IDLE or BUSY"

# Each output sample is 10 bits in a 16-bit container, whose top six bits are 0
[[allow]]
what = "constant_output"
names = ["el0_tdata[10]", "el0_tdata[11]", "el0_tdata[12]", "el0_tdata[13]", "el0_tdata[14]", "el0_tdata[15]",
         "el0_tdata[26]", "el0_tdata[27]", "el0_tdata[28]", "el0_tdata[29]", "el0_tdata[30]", "el0_tdata[31]",
         "el0_tdata[42]", "el0_tdata[43]", "el0_tdata[44]", "el0_tdata[45]", "el0_tdata[46]", "el0_tdata[47]",
         "el0_tdata[58]", "el0_tdata[59]", "el0_tdata[60]", "el0_tdata[61]", "el0_tdata[62]", "el0_tdata[63]",
         "el1_tdata[10]", "el1_tdata[11]", "el1_tdata[12]", "el1_tdata[13]", "el1_tdata[14]", "el1_tdata[15]",
         "el1_tdata[26]", "el1_tdata[27]", "el1_tdata[28]", "el1_tdata[29]", "el1_tdata[30]", "el1_tdata[31]",
         "el1_tdata[42]", "el1_tdata[43]", "el1_tdata[44]", "el1_tdata[45]", "el1_tdata[46]", "el1_tdata[47]",
         "el1_tdata[58]", "el1_tdata[59]", "el1_tdata[60]", "el1_tdata[61]", "el1_tdata[62]", "el1_tdata[63]"]
reason = "the top six bits of each 16-bit output container are 0, as the interface specifies"

# Bump sites over the M9 straps: each rail on a 40 um lattice, the other
# rail half a pitch away in both directions. A bump feeds its strap along its
# pad, as the drop estimate of the specification assumes, so each bump is
# given as points under a 16 um pad.
# The workload runs at the grade's core period, given in signoff/grade/
[power]
# Written by scripts/bump_sources.py: 16 um pads, points 4 um apart, for 286.794 x 220.32 um
sources.VDD = [
    ["M9", 10.0, 2.0], ["M9", 10.0, 6.0], ["M9", 10.0, 10.0], ["M9", 10.0, 14.0], ["M9", 10.0, 18.0],
    ["M9", 10.0, 42.0], ["M9", 10.0, 46.0], ["M9", 10.0, 50.0], ["M9", 10.0, 54.0], ["M9", 10.0, 58.0],
    ["M9", 10.0, 82.0], ["M9", 10.0, 86.0], ["M9", 10.0, 90.0], ["M9", 10.0, 94.0], ["M9", 10.0, 98.0],
    ["M9", 10.0, 122.0], ["M9", 10.0, 126.0], ["M9", 10.0, 130.0], ["M9", 10.0, 134.0], ["M9", 10.0, 138.0],
    ["M9", 10.0, 162.0], ["M9", 10.0, 166.0], ["M9", 10.0, 170.0], ["M9", 10.0, 174.0], ["M9", 10.0, 178.0],
    ["M9", 10.0, 202.0], ["M9", 10.0, 206.0], ["M9", 10.0, 210.0], ["M9", 10.0, 214.0], ["M9", 10.0, 218.0],
    ["M9", 50.0, 2.0], ["M9", 50.0, 6.0], ["M9", 50.0, 10.0], ["M9", 50.0, 14.0], ["M9", 50.0, 18.0],
    ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
    ["M9", 50.0, 82.0], ["M9", 50.0, 86.0], ["M9", 50.0, 90.0], ["M9", 50.0, 94.0], ["M9", 50.0, 98.0],
    ["M9", 50.0, 122.0], ["M9", 50.0, 126.0], ["M9", 50.0, 130.0], ["M9", 50.0, 134.0], ["M9", 50.0, 138.0],
    ["M9", 50.0, 162.0], ["M9", 50.0, 166.0], ["M9", 50.0, 170.0], ["M9", 50.0, 174.0], ["M9", 50.0, 178.0],
    ["M9", 50.0, 202.0], ["M9", 50.0, 206.0], ["M9", 50.0, 210.0], ["M9", 50.0, 214.0], ["M9", 50.0, 218.0],
    ["M9", 90.0, 2.0], ["M9", 90.0, 6.0], ["M9", 90.0, 10.0], ["M9", 90.0, 14.0], ["M9", 90.0, 18.0],
    ["M9", 90.0, 42.0], ["M9", 90.0, 46.0], ["M9", 90.0, 50.0], ["M9", 90.0, 54.0], ["M9", 90.0, 58.0],
    ["M9", 90.0, 82.0], ["M9", 90.0, 86.0], ["M9", 90.0, 90.0], ["M9", 90.0, 94.0], ["M9", 90.0, 98.0],
    ["M9", 90.0, 122.0], ["M9", 90.0, 126.0], ["M9", 90.0, 130.0], ["M9", 90.0, 134.0], ["M9", 90.0, 138.0],
    ["M9", 90.0, 162.0], ["M9", 90.0, 166.0], ["M9", 90.0, 170.0], ["M9", 90.0, 174.0], ["M9", 90.0, 178.0],
    ["M9", 90.0, 202.0], ["M9", 90.0, 206.0], ["M9", 90.0, 210.0], ["M9", 90.0, 214.0], ["M9", 90.0, 218.0],
    ["M9", 130.0, 2.0], ["M9", 130.0, 6.0], ["M9", 130.0, 10.0], ["M9", 130.0, 14.0], ["M9", 130.0, 18.0],
    ["M9", 130.0, 42.0], ["M9", 130.0, 46.0], ["M9", 130.0, 50.0], ["M9", 130.0, 54.0], ["M9", 130.0, 58.0],
    ["M9", 130.0, 82.0], ["M9", 130.0, 86.0], ["M9", 130.0, 90.0], ["M9", 130.0, 94.0], ["M9", 130.0, 98.0],
    ["M9", 130.0, 122.0], ["M9", 130.0, 126.0], ["M9", 130.0, 130.0], ["M9", 130.0, 134.0], ["M9", 130.0, 138.0],
    ["M9", 130.0, 162.0], ["M9", 130.0, 166.0], ["M9", 130.0, 170.0], ["M9", 130.0, 174.0], ["M9", 130.0, 178.0],
    ["M9", 130.0, 202.0], ["M9", 130.0, 206.0], ["M9", 130.0, 210.0], ["M9", 130.0, 214.0], ["M9", 130.0, 218.0],
    ["M9", 170.0, 2.0], ["M9", 170.0, 6.0], ["M9", 170.0, 10.0], ["M9", 170.0, 14.0], ["M9", 170.0, 18.0],
    ["M9", 170.0, 42.0], ["M9", 170.0, 46.0], ["M9", 170.0, 50.0], ["M9", 170.0, 54.0], ["M9", 170.0, 58.0],
    ["M9", 170.0, 82.0], ["M9", 170.0, 86.0], ["M9", 170.0, 90.0], ["M9", 170.0, 94.0], ["M9", 170.0, 98.0],
    ["M9", 170.0, 122.0], ["M9", 170.0, 126.0], ["M9", 170.0, 130.0], ["M9", 170.0, 134.0], ["M9", 170.0, 138.0],
    ["M9", 170.0, 162.0], ["M9", 170.0, 166.0], ["M9", 170.0, 170.0], ["M9", 170.0, 174.0], ["M9", 170.0, 178.0],
    ["M9", 170.0, 202.0], ["M9", 170.0, 206.0], ["M9", 170.0, 210.0], ["M9", 170.0, 214.0], ["M9", 170.0, 218.0],
    ["M9", 210.0, 2.0], ["M9", 210.0, 6.0], ["M9", 210.0, 10.0], ["M9", 210.0, 14.0], ["M9", 210.0, 18.0],
    ["M9", 210.0, 42.0], ["M9", 210.0, 46.0], ["M9", 210.0, 50.0], ["M9", 210.0, 54.0], ["M9", 210.0, 58.0],
    ["M9", 210.0, 82.0], ["M9", 210.0, 86.0], ["M9", 210.0, 90.0], ["M9", 210.0, 94.0], ["M9", 210.0, 98.0],
    ["M9", 210.0, 122.0], ["M9", 210.0, 126.0], ["M9", 210.0, 130.0], ["M9", 210.0, 134.0], ["M9", 210.0, 138.0],
    ["M9", 210.0, 162.0], ["M9", 210.0, 166.0], ["M9", 210.0, 170.0], ["M9", 210.0, 174.0], ["M9", 210.0, 178.0],
    ["M9", 210.0, 202.0], ["M9", 210.0, 206.0], ["M9", 210.0, 210.0], ["M9", 210.0, 214.0], ["M9", 210.0, 218.0],
    ["M9", 250.0, 2.0], ["M9", 250.0, 6.0], ["M9", 250.0, 10.0], ["M9", 250.0, 14.0], ["M9", 250.0, 18.0],
    ["M9", 250.0, 42.0], ["M9", 250.0, 46.0], ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0],
    ["M9", 250.0, 82.0], ["M9", 250.0, 86.0], ["M9", 250.0, 90.0], ["M9", 250.0, 94.0], ["M9", 250.0, 98.0],
    ["M9", 250.0, 122.0], ["M9", 250.0, 126.0], ["M9", 250.0, 130.0], ["M9", 250.0, 134.0], ["M9", 250.0, 138.0],
    ["M9", 250.0, 162.0], ["M9", 250.0, 166.0], ["M9", 250.0, 170.0], ["M9", 250.0, 174.0], ["M9", 250.0, 178.0],
    ["M9", 250.0, 202.0], ["M9", 250.0, 206.0], ["M9", 250.0, 210.0], ["M9", 250.0, 214.0], ["M9", 250.0, 218.0],
]
sources.VSS = [
    ["M9", 30.0, 22.0], ["M9", 30.0, 26.0], ["M9", 30.0, 30.0], ["M9", 30.0, 34.0], ["M9", 30.0, 38.0],
    ["M9", 30.0, 62.0], ["M9", 30.0, 66.0], ["M9", 30.0, 70.0], ["M9", 30.0, 74.0], ["M9", 30.0, 78.0],
    ["M9", 30.0, 102.0], ["M9", 30.0, 106.0], ["M9", 30.0, 110.0], ["M9", 30.0, 114.0], ["M9", 30.0, 118.0],
    ["M9", 30.0, 142.0], ["M9", 30.0, 146.0], ["M9", 30.0, 150.0], ["M9", 30.0, 154.0], ["M9", 30.0, 158.0],
    ["M9", 30.0, 182.0], ["M9", 30.0, 186.0], ["M9", 30.0, 190.0], ["M9", 30.0, 194.0], ["M9", 30.0, 198.0],
    ["M9", 70.0, 22.0], ["M9", 70.0, 26.0], ["M9", 70.0, 30.0], ["M9", 70.0, 34.0], ["M9", 70.0, 38.0],
    ["M9", 70.0, 62.0], ["M9", 70.0, 66.0], ["M9", 70.0, 70.0], ["M9", 70.0, 74.0], ["M9", 70.0, 78.0],
    ["M9", 70.0, 102.0], ["M9", 70.0, 106.0], ["M9", 70.0, 110.0], ["M9", 70.0, 114.0], ["M9", 70.0, 118.0],
    ["M9", 70.0, 142.0], ["M9", 70.0, 146.0], ["M9", 70.0, 150.0], ["M9", 70.0, 154.0], ["M9", 70.0, 158.0],
    ["M9", 70.0, 182.0], ["M9", 70.0, 186.0], ["M9", 70.0, 190.0], ["M9", 70.0, 194.0], ["M9", 70.0, 198.0],
    ["M9", 110.0, 22.0], ["M9", 110.0, 26.0], ["M9", 110.0, 30.0], ["M9", 110.0, 34.0], ["M9", 110.0, 38.0],
    ["M9", 110.0, 62.0], ["M9", 110.0, 66.0], ["M9", 110.0, 70.0], ["M9", 110.0, 74.0], ["M9", 110.0, 78.0],
    ["M9", 110.0, 102.0], ["M9", 110.0, 106.0], ["M9", 110.0, 110.0], ["M9", 110.0, 114.0], ["M9", 110.0, 118.0],
    ["M9", 110.0, 142.0], ["M9", 110.0, 146.0], ["M9", 110.0, 150.0], ["M9", 110.0, 154.0], ["M9", 110.0, 158.0],
    ["M9", 110.0, 182.0], ["M9", 110.0, 186.0], ["M9", 110.0, 190.0], ["M9", 110.0, 194.0], ["M9", 110.0, 198.0],
    ["M9", 150.0, 22.0], ["M9", 150.0, 26.0], ["M9", 150.0, 30.0], ["M9", 150.0, 34.0], ["M9", 150.0, 38.0],
    ["M9", 150.0, 62.0], ["M9", 150.0, 66.0], ["M9", 150.0, 70.0], ["M9", 150.0, 74.0], ["M9", 150.0, 78.0],
    ["M9", 150.0, 102.0], ["M9", 150.0, 106.0], ["M9", 150.0, 110.0], ["M9", 150.0, 114.0], ["M9", 150.0, 118.0],
    ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
    ["M9", 150.0, 182.0], ["M9", 150.0, 186.0], ["M9", 150.0, 190.0], ["M9", 150.0, 194.0], ["M9", 150.0, 198.0],
    ["M9", 190.0, 22.0], ["M9", 190.0, 26.0], ["M9", 190.0, 30.0], ["M9", 190.0, 34.0], ["M9", 190.0, 38.0],
    ["M9", 190.0, 62.0], ["M9", 190.0, 66.0], ["M9", 190.0, 70.0], ["M9", 190.0, 74.0], ["M9", 190.0, 78.0],
    ["M9", 190.0, 102.0], ["M9", 190.0, 106.0], ["M9", 190.0, 110.0], ["M9", 190.0, 114.0], ["M9", 190.0, 118.0],
    ["M9", 190.0, 142.0], ["M9", 190.0, 146.0], ["M9", 190.0, 150.0], ["M9", 190.0, 154.0], ["M9", 190.0, 158.0],
    ["M9", 190.0, 182.0], ["M9", 190.0, 186.0], ["M9", 190.0, 190.0], ["M9", 190.0, 194.0], ["M9", 190.0, 198.0],
    ["M9", 230.0, 22.0], ["M9", 230.0, 26.0], ["M9", 230.0, 30.0], ["M9", 230.0, 34.0], ["M9", 230.0, 38.0],
    ["M9", 230.0, 62.0], ["M9", 230.0, 66.0], ["M9", 230.0, 70.0], ["M9", 230.0, 74.0], ["M9", 230.0, 78.0],
    ["M9", 230.0, 102.0], ["M9", 230.0, 106.0], ["M9", 230.0, 110.0], ["M9", 230.0, 114.0], ["M9", 230.0, 118.0],
    ["M9", 230.0, 142.0], ["M9", 230.0, 146.0], ["M9", 230.0, 150.0], ["M9", 230.0, 154.0], ["M9", 230.0, 158.0],
    ["M9", 230.0, 182.0], ["M9", 230.0, 186.0], ["M9", 230.0, 190.0], ["M9", 230.0, 194.0], ["M9", 230.0, 198.0],
    ["M9", 270.0, 22.0], ["M9", 270.0, 26.0], ["M9", 270.0, 30.0], ["M9", 270.0, 34.0], ["M9", 270.0, 38.0],
    ["M9", 270.0, 62.0], ["M9", 270.0, 66.0], ["M9", 270.0, 70.0], ["M9", 270.0, 74.0], ["M9", 270.0, 78.0],
    ["M9", 270.0, 102.0], ["M9", 270.0, 106.0], ["M9", 270.0, 110.0], ["M9", 270.0, 114.0], ["M9", 270.0, 118.0],
    ["M9", 270.0, 142.0], ["M9", 270.0, 146.0], ["M9", 270.0, 150.0], ["M9", 270.0, 154.0], ["M9", 270.0, 158.0],
    ["M9", 270.0, 182.0], ["M9", 270.0, 186.0], ["M9", 270.0, 190.0], ["M9", 270.0, 194.0], ["M9", 270.0, 198.0],
]
