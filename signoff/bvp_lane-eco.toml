# Pooling lane partition, cutoff ECO

include = ["signoff/bvp_lane.limits.toml", "signoff/bvp_lane.budgets.toml"]
design = "designs/bvp_lane-eco.json"

[files]
synth = "build/eco/bvp_lane/synth/bvp_lane.v"
def = "build/bvp_lane-eco/final/bvp_lane.def"
gds = "build/bvp_lane-eco/final/bvp_lane.gds"

# The ECO is a stage on the signed-off routed lane: its ports, pins, outline
# and clock tree stay as they were
[frozen]
start = "build/bvp_lane/final/bvp_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_loop.cut*", "u_pass2.data_score*"]
reason = "the cut flag register and the two new score bits join existing clock leaves, and the score bits above bit 21 move up one name, so these sinks of the clock tree are new or renamed"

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

# Hold of at least 3 ps in both modes at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.003
