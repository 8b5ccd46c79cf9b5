include = ["signoff/lar_router.limits.toml", "signoff/lar_router.common.toml"]

# Release 1.1: release 1.0's final layout with the hold buffers that no mode or corner needs taken out, by the ECO
# in eco/. The limits are the release's, and its own targets stand as goals below. What every release shares
# stands in the common file.
[vars]
release = "build/flow"
build = "build/recovery"

# The ECO changes no logic, so the synthesized netlist is the release's.
[files]
synth = "$release/synth/lar_router.synth.v"
def = "$build/orfs/results/asap7/lar_router/base/6_final.def"
gds = "$build/orfs/results/asap7/lar_router/base/6_final.gds"

# Removed buffers count as moved cells, and fillers are laid again in the freed sites, so placement can't be
# kept. Only buffers go: logic, ports, pins and the clock tree stay as released.
[frozen]
start = "$release/orfs/results/asap7/lar_router/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "an ECO that removes hold buffers from the routed release layout"

# RELEASE 1.1 TARGETS
# Below release 1.0's figures of run 015.
[[goal]]
figure = "power_mw"
max = 161.49

[[goal]]
figure = "cell_area_um2"
max = 17884.7
