# Release 1.5: a metal-only fix on release 1.4's layout that adds STATUS[12]
# (ERR_ZERO) from spare cells, signed off at each speed grade, base by default
# and fast with -D grade=fast. The design is release 1.5's changed design.
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-metal-$grade"
design = "build/metal-1.5/src/design.json"

[files]
synth = "build/metal-1.5/synth/ilr.v"
def = "build/flow-1.5/15_metal.def"
gds = "build/flow-1.5/15_metal.gds"

[frozen]
start = "build/flow-1.5/14_spare.def"
keep = ["ports", "logic", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4's routed database, signed off at both grades; the fix joins thirteen of its spare cells with new wires and vias on M1 to M7, and every cell keeps its master, place and orientation"
except = [
    # the fix's three registers under their spare names, which the clock
    # tree check reports as sinks that moved from a tie to a leaf; the ten
    # renamed gates and buffers match no change under their spare names, so
    # they are listed under their new names alone
    "spare_band4_sdfhx1_1", "spare_band5_sdfhx1_0", "spare_open3_sdfhx1_0",
    # the same cells under the fix's names: the sticky bit, its synchronizer
    # into hclk, the read data term and three scan enable buffers
    "metal_*", "err_flags[4]$_DFF_P_",
    "u_cdc.u_sync_status.meta_q[6]$_DFF_P_", "u_cdc.u_sync_status.sync_q[6]$_DFF_P_",
    # the STATUS read register, whose next state now ORs in ERR_ZERO
    "u_ahb.hrdata_q[12]$_SDFFE_PP0P_",
    # the chain neighbours whose scan input now comes from a new register
    "err_flags[0]", "u_cdc.u_sync_status.sync_q[0]", "u_cdc.u_sync_status.sync_q[4]",
]

# The fix's own bounds: every added and removed cell is a renamed spare
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# The cell area's bound of 7,400 um2 comes with the shared part

[vars]
grade = "base"
