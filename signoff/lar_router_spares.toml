include = ["signoff/lar_router.limits.toml", "signoff/lar_router.common.toml"]

# The final layout: the flow's final layout with a buffer beside each scan input and spare clusters for metal-only
# changes, both placed by the ECO in eco/. What every configuration shares stands in the common file.
[vars]
release = "build/flow"
build = "build/spares"

# The ECO changes no logic: the scan input buffers only buffer, and the spares drive nothing, so the synthesized
# netlist is the flow's.
[files]
synth = "$release/synth/lar_router.synth.v"
def = "$build/orfs/results/asap7/lar_router/base/6_final.def"
gds = "$build/orfs/results/asap7/lar_router/base/6_final.gds"

# Every cell of the flow's layout stays where it was; the scan input buffers are added cells. The added spare
# flip-flops and clock gates count as new registers and clock-tree cells, though their clocks are tied low and
# nothing reads them, so they are excepted by prefix.
[frozen]
start = "$release/orfs/results/asap7/lar_router/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*"]
reason = "an ECO that adds tied-off spare clusters to the flow's routed layout; the spares' flip-flops and clock gates are new cells that drive nothing"
