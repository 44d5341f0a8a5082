# Pooling lane partition, cutoff ECO

include = "signoff/bvp_lane.limits.toml"
design = "designs/bvp_lane-eco.json"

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

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
