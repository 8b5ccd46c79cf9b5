include = ["signoff/lar_router.limits.toml", "signoff/lar_router.common.toml"]

# Release 1.2: release 1.1's final layout with spare clusters for metal-only changes, placed by the ECO in eco/.
# The limits are the release's, and its own targets stand as goals below.
[vars]
release = "build/flow"
start = "build/recovery"
build = "build/spares"

# The ECO changes no logic: the spares drive nothing, so the synthesized netlist is the release's.
[files]
synth = "$release/synth/lar_router.synth.v"
def = "$build/orfs/results/asap7/lar_router/base/6_final.def"
gds = "$build/orfs/results/asap7/lar_router/base/6_final.gds"

# Every cell of release 1.1 stays where it was. The added spare flip-flops and clock gates count as new registers
# and clock-tree cells, though their clocks are tied low and nothing reads them, so they are excepted by prefix.
[frozen]
start = "$start/orfs/results/asap7/lar_router/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*"]
reason = "an ECO that adds tied-off spare clusters to the routed release 1.1 layout; the spares' flip-flops and clock gates are new cells that drive nothing"

# RELEASE 1.2 TARGETS
# Release 1.1's 160.71 mW of run 017 plus the spares' leakage, and its cell area plus the spares.
[[goal]]
figure = "power_mw"
max = 160.80

[[goal]]
figure = "cell_area_um2"
max = 17600
