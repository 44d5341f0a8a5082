# Row builder partition

include = "signoff/bvp_row_builder.limits.toml"
design = "designs/bvp_row_builder.json"

# Layout stage to judge: CI runs the placement checks with stage = "place"
[vars]
stage = "final"

[files]
synth = "build/bvp_row_builder/synth/bvp_row_builder.v"
def = "build/bvp_row_builder/$stage/bvp_row_builder.def"
gds = "build/bvp_row_builder/final/bvp_row_builder.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvp_row_builder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvp_row_builder.shift.sdc"]

# Cell store: the kit's views, with a model of the project's own
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The lanes' register files, for the top's testbench, which tests the row
# builder
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Port budgets, functional mode
# Scan ports get 20% of the period outside. Lane results, frame tokens and the
# drain status are flop to flop, 60% outside. The cell outputs get the top's
# budget plus 30 ps for the top's port buffers and the north strip, and
# cell_ready plus 50 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 0.86]
output_ns = [0.0, 0.84]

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

[power]
workload = "test=workload"

# Hold of at least 3 ps in both modes at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.003
