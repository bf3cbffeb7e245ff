# Release 2.0: the banks' clocks gated by their access, laid out from the RTL
# with the spare groups, and signed off at each speed grade, base by default
# and fast with -D grade=fast
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/power/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr2-$grade"
design = "design.json"

[files]
synth = "build/flow/synth/ilr.v"
def = "build/flow/13_spare.def"
gds = "build/flow/13_spare.gds"

[vars]
grade = "base"

# Drop-in: the SoC's floorplan takes release 2.0 in release 1.5's place, so
# the outline, the port pins and their order, and the M8 to M9 grid under the
# bump sites are those of release 1.5
[frozen]
start = "signoff/handoff/ilr_1p5.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.5's hand-off view (outline, pins and the M8 to M9 grid, written by scripts/handoff_def.py from its routed DEF); release 2.0 is a new base-layer spin that must drop into the SoC's floorplan without a change there"
