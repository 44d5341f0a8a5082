# Top level: point distributor, register port, four lanes and the row builder

include = "signoff/bvp_top.limits.toml"
design = "designs/bvp_top.json"

# Layout stage to judge: CI runs the placement checks with stage = "place"
[vars]
stage = "final"

[files]
synth = "build/bvp_top/synth/bvp_top.v"
def = "build/bvp_top/$stage/bvp_top.def"
gds = "build/bvp_top/final/bvp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvp_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "bvp_lane"
lef = "build/bvp_lane/views/bvp_lane.lef"
gds = "build/bvp_lane/final/bvp_lane.gds"
lib = { slow = "build/bvp_lane/views/bvp_lane_slow.lib", typical = "build/bvp_lane/views/bvp_lane_typical.lib", fast = "build/bvp_lane/views/bvp_lane_fast.lib" }

[[macro]]
name = "bvp_row_builder"
lef = "build/bvp_row_builder/views/bvp_row_builder.lef"
gds = "build/bvp_row_builder/final/bvp_row_builder.gds"
lib = { slow = "build/bvp_row_builder/views/bvp_row_builder_slow.lib", typical = "build/bvp_row_builder/views/bvp_row_builder_typical.lib", fast = "build/bvp_row_builder/views/bvp_row_builder_fast.lib" }

# Memories inside the partitions: the kit's views, with models of the
# project's own, since the kit's register-file models have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Port budgets beside the locked ones
# Clock, reset and scan ports: the same driver and load, and 20% of the
# period outside for the scan chains in functional mode. Chain 11 runs on
# reg_clk and gets 20% of its period too.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Resets
# Each reset pin enters only reset synchronizers, and reg_rst_n also the
# plain synchronizer that clears the clk side of the handshake.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through synchronizers in their domains"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q*"]
reason = "request level from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level_q*"]
reason = "acknowledge level from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q*", "u_reg_port.address_q*", "u_reg_port.write_data_q*"]
reason = "access held from one reg_clk cycle before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold_q*"]
reason = "read data, loaded on the edge that raises the acknowledge level and held until the request falls"

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
