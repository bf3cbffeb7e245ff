include = "signoff/ilr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ilr.v"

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
