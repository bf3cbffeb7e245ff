# The change of release 1.3 on release 1.2's routed database, signed off at
# each speed grade: base by default, fast with -D grade=fast. The design is
# the frozen one with the patches of eco/ applied, in a copy under build/.
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-eco-$grade"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/ilr.v"
def = "build/flow/13_zero.def"
gds = "build/flow/13_zero.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2's routed database, signed off at both grades, changed only where the zero answer needs it; the new registers are new sinks of the gated clocks that the RTL gives them"
except = [
    # the settle count of each intake, on the intake's port gate
    "u_req_0.settle[0]$_DFFE_PP_", "u_req_0.settle[1]$_DFFE_PP_", "u_req_0.settle[2]$_DFFE_PP_", "u_req_0.settle[3]$_DFFE_PP_",
    "u_req_1.settle[0]$_DFFE_PP_", "u_req_1.settle[1]$_DFFE_PP_", "u_req_1.settle[2]$_DFFE_PP_", "u_req_1.settle[3]$_DFFE_PP_",
    # the zero decision of each intake, on the intake's head gate
    "u_req_0.head_zero$_DFF_P_", "u_req_1.head_zero$_DFF_P_",
    # the zero flag of each core's block, on the scheduler's block load gate
    "u_sched.g_block[0].zero_q$_DFF_P_", "u_sched.g_block[1].zero_q$_DFF_P_",
    # the zero flag of the walk, on the scheduler's walk gate
    "u_sched.walk_zero$_DFF_P_",
]

# The change's own bounds
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

[vars]
grade = "base"
