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
