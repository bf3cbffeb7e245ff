# Release 1.6: a metal-only mend on release 1.5's layout that returns the
# credits of dropped base rows and keeps a commit captured at a picture's
# take, from spare cells, signed off at each speed grade, base by default and
# fast with -D grade=fast. The design is release 1.6's changed design.
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-mend-$grade"
design = "build/mend-1.6/src/design.json"

[files]
synth = "build/mend-1.6/synth/ilr.v"
def = "build/flow-1.5/16_mend.def"
gds = "build/flow-1.5/16_mend.gds"

[frozen]
start = "build/flow-1.5/15_metal.def"
keep = ["ports", "logic", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.5's routed database, signed off at both grades; the mend joins 77 of its spare cells with new wires and vias on M1 to M7, and every cell keeps its master, place and orientation"
except = [
    # the mend's eight registers under their spare names, which the clock
    # tree check reports as sinks removed from their ties; the gates and
    # buffers match no change under their spare names
    "spare_band9_sdfhx1_0", "spare_band9_sdfhx1_1", "spare_band3_sdfhx1_0", "spare_band8_sdfhx1_0",
    "spare_band2_sdfhx1_0", "spare_channel7_sdfhx1_0", "spare_band10_sdfhx1_0", "spare_band11_sdfhx1_0",
    # the same registers under the mend's names: the registered dropped row
    # starts and the count of dropped Cb rows ahead of dropped Cr rows
    "u_packer.drop_cb*", "u_packer.drop_cr*", "u_packer.return_luma*", "u_packer.drop_lead*",
    # the counts of credits still to send, whose next state now takes the
    # returned credits
    "u_rowtrack.luma_init*", "u_rowtrack.chroma_init*",
    # the pending configuration's flag, cleared by the allocation itself, and
    # the take's register, which no longer feeds it and holds 0
    "u_cdc.cfg_pending_valid", "u_rowtrack.cfg_take",
    # the chain neighbours whose scan input now comes from a new register
    "u_posgen.second_row[3]", "u_posgen.second_read", "u_linebuf.u_bank_8.second_q",
    "u_packer.skid_count[0]", "u_packer.skid_count[1]", "u_linebuf.u_bank_7.first_q", "u_posgen.seq_slot[3]",
    "u_posgen.hload_q",
]

# The mend's own bounds: every added and removed cell is a renamed spare
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 80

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
