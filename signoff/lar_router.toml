include = "signoff/lar_router.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lar_router.synth.v"

[[mode]]
name = "func"
sdc = ["constraints/lar_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lar_router_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# SCAN PORT BUDGETS
# In func the scan ports only need a bound; in shift every port is timed
# against the 5 ns test clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
