# Row builder partition

include = ["signoff/bvp_row_builder.limits.toml", "signoff/bvp_row_builder.budgets.toml"]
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
