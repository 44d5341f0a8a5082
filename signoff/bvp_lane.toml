# Pooling lane partition

include = ["signoff/bvp_lane.limits.toml", "signoff/bvp_lane.budgets.toml"]
design = "designs/bvp_lane.json"

# Layout stage to judge: CI runs the placement checks with stage = "place"
[vars]
stage = "final"

[files]
synth = "build/bvp_lane/synth/bvp_lane.v"
def = "build/bvp_lane/$stage/bvp_lane.def"
gds = "build/bvp_lane/final/bvp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvp_lane.shift.sdc"]

# Register files: the kit's views, with models of the project's own, since
# the kit's models have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The row builder's memory, for the top's testbench, which tests the lane
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Port budgets: generated with the constraints' hold budgets from the top's
# context, in the included budgets file

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# Hold of at least 3 ps in both modes at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.003
