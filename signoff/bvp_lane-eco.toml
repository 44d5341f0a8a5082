# Pooling lane partition, cutoff ECO

include = "signoff/bvp_lane.limits.toml"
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

# Port budgets, functional mode
# Scan ports get 20% of the period outside. Beat bus, credits and results are
# flop to flop across a channel, 60% outside. Configuration, lane number and
# core reset come from the top's west column.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "lane_id"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

# Port budgets, shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
