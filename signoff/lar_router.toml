include = ["signoff/lar_router.limits.toml", "signoff/lar_router.common.toml"]

# Release 1.0: the frozen flow's layout. What every release shares stands in the common file.

# The flow's build folder; trials run with -D build=build/pnr.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/lar_router.synth.v"
def = "$build/orfs/results/asap7/lar_router/base/6_final.def"
gds = "$build/orfs/results/asap7/lar_router/base/6_final.gds"
