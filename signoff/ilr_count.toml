# Release 1.6: a metal-only change on the first mend's layout that widens the
# count of dropped Cb rows ahead of dropped Cr rows to 12 bits, from spare
# cells, signed off at each speed grade, base by default and fast with
# -D grade=fast. The design is release 1.6's changed design.
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-count-$grade"
design = "build/count-1.6/src/design.json"

[files]
synth = "build/count-1.6/synth/ilr.v"
def = "build/flow-1.5/17_count.def"
gds = "build/flow-1.5/17_count.gds"

[frozen]
start = "build/flow-1.5/16_mend.def"
keep = ["ports", "logic", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the first mend's routed database, signed off at both grades; the change joins 60 of its spare cells with new wires and vias on M1 to M7, and every cell keeps its master, place and orientation"
except = [
    # the seven new registers under their spare names, which the clock tree
    # check reports as sinks removed from their ties; the gates match no
    # change under their spare names
    "spare_band0_sdfhx1_0", "spare_band0_sdfhx1_1", "spare_band1_sdfhx1_0", "spare_band1_sdfhx1_1",
    "spare_band6_sdfhx1_0", "spare_band7_sdfhx1_0", "spare_band7_sdfhx1_1",
    # the same registers under their names: bits 5 to 11 of the count
    "u_packer.drop_lead*",
    # the buffer that takes leaf 23 to the seven registers, new in the tree
    "metal_lead_clock_buffer",
    # the counts of chroma credits still to send, whose next state now reads
    # bits 5 to 11 through the chroma credit
    "u_rowtrack.chroma_init*",
    # the chain neighbour whose scan input now comes from bit 11
    "u_packer.skid_count[1]",
]

# The change's own bounds: every added and removed cell is a renamed spare
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# The cell area's bound of 7,400 um2 comes with the shared part

[vars]
grade = "base"
