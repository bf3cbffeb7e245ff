# Release 1.4: release 1.3's layout with spare cells in its free space,
# signed off at each speed grade, base by default and fast with
# -D grade=fast. The design is release 1.3's changed design.
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-spare-$grade"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/ilr.v"
def = "build/flow/14_spare.def"
gds = "build/flow/14_spare.gds"

[frozen]
start = "build/flow/13_zero.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3's routed database, signed off at both grades, with spare cells added in its free space and tied off; no start cell or net changes"
except = [
    # the spare cells, their tie cells and tie nets, named spare_<group>_<cell>
    "spare_*",
]

# The spares' own bounds
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

[vars]
grade = "base"
