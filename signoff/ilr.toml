# One routed database is signed off at each speed grade: base by default,
# fast with -D grade=fast
include = ["signoff/ilr.limits.toml", "signoff/grade/$grade.toml", "signoff/ilr.common.toml"]
name = "ilr-$grade"
design = "design.json"

[files]
synth = "build/flow/synth/ilr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[vars]
grade = "base"
