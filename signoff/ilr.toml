include = "signoff/ilr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ilr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# Scan is inserted in the layout: flops swapped after the floorplan, chains
# stitched by location after global placement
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

# Bump sites over the M9 straps: each rail on a 40 um lattice, the other rail
# half a pitch away in both directions. The flow writes them for the outline
# (power stage, bumps.tsv); these are for 286.79 x 220.32 um.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 10.0, 10.0], ["M9", 10.0, 50.0], ["M9", 10.0, 90.0], ["M9", 10.0, 130.0], ["M9", 10.0, 170.0], ["M9", 10.0, 210.0],
    ["M9", 50.0, 10.0], ["M9", 50.0, 50.0], ["M9", 50.0, 90.0], ["M9", 50.0, 130.0], ["M9", 50.0, 170.0], ["M9", 50.0, 210.0],
    ["M9", 90.0, 10.0], ["M9", 90.0, 50.0], ["M9", 90.0, 90.0], ["M9", 90.0, 130.0], ["M9", 90.0, 170.0], ["M9", 90.0, 210.0],
    ["M9", 130.0, 10.0], ["M9", 130.0, 50.0], ["M9", 130.0, 90.0], ["M9", 130.0, 130.0], ["M9", 130.0, 170.0], ["M9", 130.0, 210.0],
    ["M9", 170.0, 10.0], ["M9", 170.0, 50.0], ["M9", 170.0, 90.0], ["M9", 170.0, 130.0], ["M9", 170.0, 170.0], ["M9", 170.0, 210.0],
    ["M9", 210.0, 10.0], ["M9", 210.0, 50.0], ["M9", 210.0, 90.0], ["M9", 210.0, 130.0], ["M9", 210.0, 170.0], ["M9", 210.0, 210.0],
    ["M9", 250.0, 10.0], ["M9", 250.0, 50.0], ["M9", 250.0, 90.0], ["M9", 250.0, 130.0], ["M9", 250.0, 170.0], ["M9", 250.0, 210.0],
]
sources.VSS = [
    ["M9", 30.0, 30.0], ["M9", 30.0, 70.0], ["M9", 30.0, 110.0], ["M9", 30.0, 150.0], ["M9", 30.0, 190.0], ["M9", 70.0, 30.0],
    ["M9", 70.0, 70.0], ["M9", 70.0, 110.0], ["M9", 70.0, 150.0], ["M9", 70.0, 190.0], ["M9", 110.0, 30.0], ["M9", 110.0, 70.0],
    ["M9", 110.0, 110.0], ["M9", 110.0, 150.0], ["M9", 110.0, 190.0], ["M9", 150.0, 30.0], ["M9", 150.0, 70.0], ["M9", 150.0, 110.0],
    ["M9", 150.0, 150.0], ["M9", 150.0, 190.0], ["M9", 190.0, 30.0], ["M9", 190.0, 70.0], ["M9", 190.0, 110.0], ["M9", 190.0, 150.0],
    ["M9", 190.0, 190.0], ["M9", 230.0, 30.0], ["M9", 230.0, 70.0], ["M9", 230.0, 110.0], ["M9", 230.0, 150.0], ["M9", 230.0, 190.0],
    ["M9", 270.0, 30.0], ["M9", 270.0, 70.0], ["M9", 270.0, 110.0], ["M9", 270.0, 150.0], ["M9", 270.0, 190.0],
]
