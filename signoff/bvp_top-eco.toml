# Top level, cutoff ECO: the routed top with the ECO lane in its four places

include = "signoff/bvp_top.limits.toml"
design = "designs/bvp_top-eco.json"

# Double every time-out: the top's GDS and decks take in all five partitions
patience = 2

# Layout stage to judge: the metal-only change of release 1.2
[vars]
stage = "metal"

[files]
synth = "build/id/cutoff/bvp_top/synth/bvp_top.v"
def = "build/bvp_top-eco/$stage/bvp_top.def"
gds = "build/bvp_top-eco/metal/bvp_top.gds"

# The cutoff top of release 1.2 starts from the same routed release 1.1 top
# as the base top, and changes the ID register in metal and via alone, on
# spare cells. The cutoff ECO itself changes the lane only, so every other
# cell, place and connection of the top must equal the start.
[frozen]
start = "build/bvp_top/final/bvp_top.def"
keep = ["ports", "netlist", "logic", "clock_tree", "base_layers", "pins", "outline"]
except = ["spare_g13_oa22_1", "spare_g13_ao22_1", "spare_g19_ao22_1", "u_reg_port.read_hold_q[0]*",
          "u_reg_port.read_hold_q[1]*", "u_reg_port.read_hold_q[4]*"]
reason = "release 1.2 sets the ID register's revision and variant fields in metal and via: two spare AO22s and a spare OA22 leave their tie nets and drive the data inputs of bits 0, 1 and 4 of the read-data hold register"

[[mode]]
name = "func"
sdc = ["constraints/bvp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvp_top.shift.sdc"]

# The partitions' views carry their own 5% derates, so the top derates
# their instances by 1.0
[timing]
depth_derates = "the timing views of bvp_lane and bvp_row_builder are written with the partitions' own 5% early and late derates in every arc, so the top sets 1.0 on those instances and each delay is derated once"

# Hardened partitions
[[macro]]
name = "bvp_lane"
lef = "build/bvp_lane-eco/views/bvp_lane.lef"
gds = "build/bvp_lane-eco/final/bvp_lane.gds"
report = "build/signoff/bvp_lane-eco.full/report.json"
lib = { slow = "build/bvp_lane-eco/views/bvp_lane_slow.lib", typical = "build/bvp_lane-eco/views/bvp_lane_typical.lib", fast = "build/bvp_lane-eco/views/bvp_lane_fast.lib" }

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

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["pt_data[155]", "pt_data[156]", "pt_data[157]", "pt_data[158]",
         "pt_data[159]", "pt_data[315]", "pt_data[316]", "pt_data[317]",
         "pt_data[318]", "pt_data[319]", "pt_data[475]", "pt_data[476]",
         "pt_data[477]", "pt_data[478]", "pt_data[479]", "pt_data[635]",
         "pt_data[636]", "pt_data[637]", "pt_data[638]", "pt_data[639]",
         "reg_addr[0]", "reg_addr[1]"]
reason = "bits 159:155 of each point slot are reserved and reg_addr[1:0] is ignored (Bludenz-BVP interface, point stream and register port)"

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# Feed points on the M7 straps, where the chip grid's vias land
# Written by flow/feed_points.py (make pnr-feed-points) from build/bvp_top/final/bvp_top.def:
# one point on every M7 strap of each net every 34.56 um, where the chip
# grid's vias land.
sources.VDD = [
  ["M7", 4.832, 17.28], ["M7", 4.832, 51.84], ["M7", 4.832, 86.40], ["M7", 4.832, 120.96],
  ["M7", 4.832, 155.52], ["M7", 4.832, 190.08], ["M7", 4.832, 224.64], ["M7", 13.472, 17.28],
  ["M7", 13.472, 51.84], ["M7", 13.472, 86.40], ["M7", 13.472, 120.96], ["M7", 13.472, 155.52],
  ["M7", 13.472, 190.08], ["M7", 13.472, 224.64], ["M7", 22.112, 17.28], ["M7", 22.112, 51.84],
  ["M7", 22.112, 86.40], ["M7", 22.112, 120.96], ["M7", 22.112, 155.52], ["M7", 22.112, 190.08],
  ["M7", 22.112, 224.64], ["M7", 30.752, 17.28], ["M7", 30.752, 51.84], ["M7", 30.752, 86.40],
  ["M7", 30.752, 120.96], ["M7", 30.752, 155.52], ["M7", 30.752, 190.08], ["M7", 30.752, 224.64],
  ["M7", 39.392, 17.28], ["M7", 39.392, 51.84], ["M7", 39.392, 86.40], ["M7", 39.392, 120.96],
  ["M7", 39.392, 155.52], ["M7", 39.392, 190.08], ["M7", 39.392, 224.64], ["M7", 48.032, 17.28],
  ["M7", 48.032, 51.84], ["M7", 48.032, 86.40], ["M7", 48.032, 120.96], ["M7", 48.032, 155.52],
  ["M7", 48.032, 190.08], ["M7", 48.032, 224.64], ["M7", 56.672, 17.28], ["M7", 56.672, 51.84],
  ["M7", 56.672, 86.40], ["M7", 56.672, 120.96], ["M7", 56.672, 155.52], ["M7", 56.672, 190.08],
  ["M7", 56.672, 224.64], ["M7", 65.312, 17.28], ["M7", 65.312, 51.84], ["M7", 65.312, 86.40],
  ["M7", 65.312, 120.96], ["M7", 65.312, 155.52], ["M7", 65.312, 190.08], ["M7", 65.312, 224.64],
  ["M7", 73.952, 17.28], ["M7", 73.952, 51.84], ["M7", 73.952, 86.40], ["M7", 73.952, 120.96],
  ["M7", 73.952, 155.52], ["M7", 73.952, 190.08], ["M7", 73.952, 224.64], ["M7", 82.592, 17.28],
  ["M7", 82.592, 51.84], ["M7", 82.592, 86.40], ["M7", 82.592, 120.96], ["M7", 82.592, 155.52],
  ["M7", 82.592, 190.08], ["M7", 82.592, 224.64], ["M7", 91.232, 17.28], ["M7", 91.232, 51.84],
  ["M7", 91.232, 86.40], ["M7", 91.232, 120.96], ["M7", 91.232, 155.52], ["M7", 91.232, 190.08],
  ["M7", 91.232, 224.64], ["M7", 99.872, 17.28], ["M7", 99.872, 51.84], ["M7", 99.872, 86.40],
  ["M7", 99.872, 120.96], ["M7", 99.872, 155.52], ["M7", 99.872, 190.08], ["M7", 99.872, 224.64],
  ["M7", 108.512, 17.28], ["M7", 108.512, 51.84], ["M7", 108.512, 86.40], ["M7", 108.512, 120.96],
  ["M7", 108.512, 155.52], ["M7", 108.512, 190.08], ["M7", 108.512, 224.64], ["M7", 117.152, 17.28],
  ["M7", 117.152, 51.84], ["M7", 117.152, 86.40], ["M7", 117.152, 120.96], ["M7", 117.152, 155.52],
  ["M7", 117.152, 190.08], ["M7", 117.152, 224.64], ["M7", 125.792, 17.28], ["M7", 125.792, 51.84],
  ["M7", 125.792, 86.40], ["M7", 125.792, 120.96], ["M7", 125.792, 155.52], ["M7", 125.792, 190.08],
  ["M7", 125.792, 224.64], ["M7", 134.432, 17.28], ["M7", 134.432, 51.84], ["M7", 134.432, 86.40],
  ["M7", 134.432, 120.96], ["M7", 134.432, 155.52], ["M7", 134.432, 190.08], ["M7", 134.432, 224.64],
  ["M7", 143.072, 17.28], ["M7", 143.072, 51.84], ["M7", 143.072, 86.40], ["M7", 143.072, 120.96],
  ["M7", 143.072, 155.52], ["M7", 143.072, 190.08], ["M7", 143.072, 224.64], ["M7", 151.712, 17.28],
  ["M7", 151.712, 51.84], ["M7", 151.712, 86.40], ["M7", 151.712, 120.96], ["M7", 151.712, 155.52],
  ["M7", 151.712, 190.08], ["M7", 151.712, 224.64], ["M7", 160.352, 17.28], ["M7", 160.352, 51.84],
  ["M7", 160.352, 86.40], ["M7", 160.352, 120.96], ["M7", 160.352, 155.52], ["M7", 160.352, 190.08],
  ["M7", 160.352, 224.64], ["M7", 168.992, 17.28], ["M7", 168.992, 51.84], ["M7", 168.992, 86.40],
  ["M7", 168.992, 120.96], ["M7", 168.992, 155.52], ["M7", 168.992, 190.08], ["M7", 168.992, 224.64],
  ["M7", 177.632, 17.28], ["M7", 177.632, 51.84], ["M7", 177.632, 86.40], ["M7", 177.632, 120.96],
  ["M7", 177.632, 155.52], ["M7", 177.632, 190.08], ["M7", 177.632, 224.64], ["M7", 186.272, 17.28],
  ["M7", 186.272, 51.84], ["M7", 186.272, 86.40], ["M7", 186.272, 120.96], ["M7", 186.272, 155.52],
  ["M7", 186.272, 190.08], ["M7", 186.272, 224.64], ["M7", 194.912, 17.28], ["M7", 194.912, 51.84],
  ["M7", 194.912, 86.40], ["M7", 194.912, 120.96], ["M7", 194.912, 155.52], ["M7", 194.912, 190.08],
  ["M7", 194.912, 224.64], ["M7", 203.552, 17.28], ["M7", 203.552, 51.84], ["M7", 203.552, 86.40],
  ["M7", 203.552, 120.96], ["M7", 203.552, 155.52], ["M7", 203.552, 190.08], ["M7", 203.552, 224.64],
  ["M7", 212.192, 17.28], ["M7", 212.192, 51.84], ["M7", 212.192, 86.40], ["M7", 212.192, 120.96],
  ["M7", 212.192, 155.52], ["M7", 212.192, 190.08], ["M7", 212.192, 224.64], ["M7", 220.832, 17.28],
  ["M7", 220.832, 51.84], ["M7", 220.832, 86.40], ["M7", 220.832, 120.96], ["M7", 220.832, 155.52],
  ["M7", 220.832, 190.08], ["M7", 220.832, 224.64], ["M7", 229.472, 17.28], ["M7", 229.472, 51.84],
  ["M7", 229.472, 86.40], ["M7", 229.472, 120.96], ["M7", 229.472, 155.52], ["M7", 229.472, 190.08],
  ["M7", 229.472, 224.64], ["M7", 238.112, 17.28], ["M7", 238.112, 51.84], ["M7", 238.112, 86.40],
  ["M7", 238.112, 120.96], ["M7", 238.112, 155.52], ["M7", 238.112, 190.08], ["M7", 238.112, 224.64],
  ["M7", 246.752, 17.28], ["M7", 246.752, 51.84], ["M7", 246.752, 86.40], ["M7", 246.752, 120.96],
  ["M7", 246.752, 155.52], ["M7", 246.752, 190.08], ["M7", 246.752, 224.64], ["M7", 255.392, 17.28],
  ["M7", 255.392, 51.84], ["M7", 255.392, 86.40], ["M7", 255.392, 120.96], ["M7", 255.392, 155.52],
  ["M7", 255.392, 190.08], ["M7", 255.392, 224.64], ["M7", 259.712, 17.28], ["M7", 259.712, 51.84],
  ["M7", 259.712, 86.40], ["M7", 259.712, 120.96], ["M7", 259.712, 155.52], ["M7", 259.712, 190.08],
  ["M7", 259.712, 224.64], ["M7", 264.032, 17.28], ["M7", 264.032, 51.84], ["M7", 264.032, 86.40],
  ["M7", 264.032, 120.96], ["M7", 264.032, 155.52], ["M7", 264.032, 190.08], ["M7", 264.032, 224.64],
  ["M7", 268.352, 17.28], ["M7", 268.352, 51.84], ["M7", 268.352, 86.40], ["M7", 268.352, 120.96],
  ["M7", 268.352, 155.52], ["M7", 268.352, 190.08], ["M7", 268.352, 224.64], ["M7", 272.672, 17.28],
  ["M7", 272.672, 51.84], ["M7", 272.672, 86.40], ["M7", 272.672, 120.96], ["M7", 272.672, 155.52],
  ["M7", 272.672, 190.08], ["M7", 272.672, 224.64], ["M7", 276.992, 17.28], ["M7", 276.992, 51.84],
  ["M7", 276.992, 86.40], ["M7", 276.992, 120.96], ["M7", 276.992, 155.52], ["M7", 276.992, 190.08],
  ["M7", 276.992, 224.64], ["M7", 281.312, 17.28], ["M7", 281.312, 51.84], ["M7", 281.312, 86.40],
  ["M7", 281.312, 120.96], ["M7", 281.312, 155.52], ["M7", 281.312, 190.08], ["M7", 281.312, 224.64],
  ["M7", 285.632, 17.28], ["M7", 285.632, 51.84], ["M7", 285.632, 86.40], ["M7", 285.632, 120.96],
  ["M7", 285.632, 155.52], ["M7", 285.632, 190.08], ["M7", 285.632, 224.64], ["M7", 289.952, 17.28],
  ["M7", 289.952, 51.84], ["M7", 289.952, 86.40], ["M7", 289.952, 120.96], ["M7", 289.952, 155.52],
  ["M7", 289.952, 190.08], ["M7", 289.952, 224.64], ["M7", 294.272, 17.28], ["M7", 294.272, 51.84],
  ["M7", 294.272, 86.40], ["M7", 294.272, 120.96], ["M7", 294.272, 155.52], ["M7", 294.272, 190.08],
  ["M7", 294.272, 224.64], ["M7", 298.592, 17.28], ["M7", 298.592, 51.84], ["M7", 298.592, 86.40],
  ["M7", 298.592, 120.96], ["M7", 298.592, 155.52], ["M7", 298.592, 190.08], ["M7", 298.592, 224.64],
  ["M7", 302.912, 17.28], ["M7", 302.912, 51.84], ["M7", 302.912, 86.40], ["M7", 302.912, 120.96],
  ["M7", 302.912, 155.52], ["M7", 302.912, 190.08], ["M7", 302.912, 224.64], ["M7", 307.232, 17.28],
  ["M7", 307.232, 51.84], ["M7", 307.232, 86.40], ["M7", 307.232, 120.96], ["M7", 307.232, 155.52],
  ["M7", 307.232, 190.08], ["M7", 307.232, 224.64], ["M7", 311.552, 17.28], ["M7", 311.552, 51.84],
  ["M7", 311.552, 86.40], ["M7", 311.552, 120.96], ["M7", 311.552, 155.52], ["M7", 311.552, 190.08],
  ["M7", 311.552, 224.64], ["M7", 315.872, 17.28], ["M7", 315.872, 51.84], ["M7", 315.872, 86.40],
  ["M7", 315.872, 120.96], ["M7", 315.872, 155.52], ["M7", 315.872, 190.08], ["M7", 315.872, 224.64],
  ["M7", 320.192, 17.28], ["M7", 320.192, 51.84], ["M7", 320.192, 86.40], ["M7", 320.192, 120.96],
  ["M7", 320.192, 155.52], ["M7", 320.192, 190.08], ["M7", 320.192, 224.64], ["M7", 324.512, 17.28],
  ["M7", 324.512, 51.84], ["M7", 324.512, 86.40], ["M7", 324.512, 120.96], ["M7", 324.512, 155.52],
  ["M7", 324.512, 190.08], ["M7", 324.512, 224.64], ["M7", 328.832, 17.28], ["M7", 328.832, 51.84],
  ["M7", 328.832, 86.40], ["M7", 328.832, 120.96], ["M7", 328.832, 155.52], ["M7", 328.832, 190.08],
  ["M7", 328.832, 224.64], ["M7", 333.152, 17.28], ["M7", 333.152, 51.84], ["M7", 333.152, 86.40],
  ["M7", 333.152, 120.96], ["M7", 333.152, 155.52], ["M7", 333.152, 190.08], ["M7", 333.152, 224.64],
  ["M7", 337.472, 17.28], ["M7", 337.472, 51.84], ["M7", 337.472, 86.40], ["M7", 337.472, 120.96],
  ["M7", 337.472, 155.52], ["M7", 337.472, 190.08], ["M7", 337.472, 224.64], ["M7", 341.792, 17.28],
  ["M7", 341.792, 51.84], ["M7", 341.792, 86.40], ["M7", 341.792, 120.96], ["M7", 341.792, 155.52],
  ["M7", 341.792, 190.08], ["M7", 341.792, 224.64], ["M7", 346.112, 17.28], ["M7", 346.112, 51.84],
  ["M7", 346.112, 86.40], ["M7", 346.112, 120.96], ["M7", 346.112, 155.52], ["M7", 346.112, 190.08],
  ["M7", 346.112, 224.64], ["M7", 350.432, 17.28], ["M7", 350.432, 51.84], ["M7", 350.432, 86.40],
  ["M7", 350.432, 120.96], ["M7", 350.432, 155.52], ["M7", 350.432, 190.08], ["M7", 350.432, 224.64],
  ["M7", 354.752, 17.28], ["M7", 354.752, 51.84], ["M7", 354.752, 86.40], ["M7", 354.752, 120.96],
  ["M7", 354.752, 155.52], ["M7", 354.752, 190.08], ["M7", 354.752, 224.64], ["M7", 359.072, 17.28],
  ["M7", 359.072, 51.84], ["M7", 359.072, 86.40], ["M7", 359.072, 120.96], ["M7", 359.072, 155.52],
  ["M7", 359.072, 190.08], ["M7", 359.072, 224.64], ["M7", 363.392, 17.28], ["M7", 363.392, 51.84],
  ["M7", 363.392, 86.40], ["M7", 363.392, 120.96], ["M7", 363.392, 155.52], ["M7", 363.392, 190.08],
  ["M7", 363.392, 224.64], ["M7", 367.712, 17.28], ["M7", 367.712, 51.84], ["M7", 367.712, 86.40],
  ["M7", 367.712, 120.96], ["M7", 367.712, 155.52], ["M7", 367.712, 190.08], ["M7", 367.712, 224.64],
  ["M7", 372.032, 17.28], ["M7", 372.032, 51.84], ["M7", 372.032, 86.40], ["M7", 372.032, 120.96],
  ["M7", 372.032, 155.52], ["M7", 372.032, 190.08], ["M7", 372.032, 224.64], ["M7", 376.352, 17.28],
  ["M7", 376.352, 51.84], ["M7", 376.352, 86.40], ["M7", 376.352, 120.96], ["M7", 376.352, 155.52],
  ["M7", 376.352, 190.08], ["M7", 376.352, 224.64], ["M7", 380.672, 17.28], ["M7", 380.672, 51.84],
  ["M7", 380.672, 86.40], ["M7", 380.672, 120.96], ["M7", 380.672, 155.52], ["M7", 380.672, 190.08],
  ["M7", 380.672, 224.64], ["M7", 384.992, 17.28], ["M7", 384.992, 51.84], ["M7", 384.992, 86.40],
  ["M7", 384.992, 120.96], ["M7", 384.992, 155.52], ["M7", 384.992, 190.08], ["M7", 384.992, 224.64],
  ["M7", 389.312, 17.28], ["M7", 389.312, 51.84], ["M7", 389.312, 86.40], ["M7", 389.312, 120.96],
  ["M7", 389.312, 155.52], ["M7", 389.312, 190.08], ["M7", 389.312, 224.64], ["M7", 393.632, 17.28],
  ["M7", 393.632, 51.84], ["M7", 393.632, 86.40], ["M7", 393.632, 120.96], ["M7", 393.632, 155.52],
  ["M7", 393.632, 190.08], ["M7", 393.632, 224.64], ["M7", 397.952, 17.28], ["M7", 397.952, 51.84],
  ["M7", 397.952, 86.40], ["M7", 397.952, 120.96], ["M7", 397.952, 155.52], ["M7", 397.952, 190.08],
  ["M7", 397.952, 224.64], ["M7", 402.272, 17.28], ["M7", 402.272, 51.84], ["M7", 402.272, 86.40],
  ["M7", 402.272, 120.96], ["M7", 402.272, 155.52], ["M7", 402.272, 190.08], ["M7", 402.272, 224.64],
  ["M7", 406.592, 17.28], ["M7", 406.592, 51.84], ["M7", 406.592, 86.40], ["M7", 406.592, 120.96],
  ["M7", 406.592, 155.52], ["M7", 406.592, 190.08], ["M7", 406.592, 224.64], ["M7", 410.912, 17.28],
  ["M7", 410.912, 51.84], ["M7", 410.912, 86.40], ["M7", 410.912, 120.96], ["M7", 410.912, 155.52],
  ["M7", 410.912, 190.08], ["M7", 410.912, 224.64], ["M7", 415.232, 17.28], ["M7", 415.232, 51.84],
  ["M7", 415.232, 86.40], ["M7", 415.232, 120.96], ["M7", 415.232, 155.52], ["M7", 415.232, 190.08],
  ["M7", 415.232, 224.64], ["M7", 419.552, 17.28], ["M7", 419.552, 51.84], ["M7", 419.552, 86.40],
  ["M7", 419.552, 120.96], ["M7", 419.552, 155.52], ["M7", 419.552, 190.08], ["M7", 419.552, 224.64],
  ["M7", 423.872, 17.28], ["M7", 423.872, 51.84], ["M7", 423.872, 86.40], ["M7", 423.872, 120.96],
  ["M7", 423.872, 155.52], ["M7", 423.872, 190.08], ["M7", 423.872, 224.64], ["M7", 428.192, 17.28],
  ["M7", 428.192, 51.84], ["M7", 428.192, 86.40], ["M7", 428.192, 120.96], ["M7", 428.192, 155.52],
  ["M7", 428.192, 190.08], ["M7", 428.192, 224.64], ["M7", 432.512, 17.28], ["M7", 432.512, 51.84],
  ["M7", 432.512, 86.40], ["M7", 432.512, 120.96], ["M7", 432.512, 155.52], ["M7", 432.512, 190.08],
  ["M7", 432.512, 224.64], ["M7", 436.832, 17.28], ["M7", 436.832, 51.84], ["M7", 436.832, 86.40],
  ["M7", 436.832, 120.96], ["M7", 436.832, 155.52], ["M7", 436.832, 190.08], ["M7", 436.832, 224.64],
  ["M7", 441.152, 17.28], ["M7", 441.152, 51.84], ["M7", 441.152, 86.40], ["M7", 441.152, 120.96],
  ["M7", 441.152, 155.52], ["M7", 441.152, 190.08], ["M7", 441.152, 224.64], ["M7", 445.472, 17.28],
  ["M7", 445.472, 51.84], ["M7", 445.472, 86.40], ["M7", 445.472, 120.96], ["M7", 445.472, 155.52],
  ["M7", 445.472, 190.08], ["M7", 445.472, 224.64], ["M7", 449.792, 17.28], ["M7", 449.792, 51.84],
  ["M7", 449.792, 86.40], ["M7", 449.792, 120.96], ["M7", 449.792, 155.52], ["M7", 449.792, 190.08],
  ["M7", 449.792, 224.64], ["M7", 454.112, 17.28], ["M7", 454.112, 51.84], ["M7", 454.112, 86.40],
  ["M7", 454.112, 120.96], ["M7", 454.112, 155.52], ["M7", 454.112, 190.08], ["M7", 454.112, 224.64],
  ["M7", 458.432, 17.28], ["M7", 458.432, 51.84], ["M7", 458.432, 86.40], ["M7", 458.432, 120.96],
  ["M7", 458.432, 155.52], ["M7", 458.432, 190.08], ["M7", 458.432, 224.64], ["M7", 462.752, 17.28],
  ["M7", 462.752, 51.84], ["M7", 462.752, 86.40], ["M7", 462.752, 120.96], ["M7", 462.752, 155.52],
  ["M7", 462.752, 190.08], ["M7", 462.752, 224.64], ["M7", 467.072, 17.28], ["M7", 467.072, 51.84],
  ["M7", 467.072, 86.40], ["M7", 467.072, 120.96], ["M7", 467.072, 155.52], ["M7", 467.072, 190.08],
  ["M7", 467.072, 224.64], ["M7", 471.392, 17.28], ["M7", 471.392, 51.84], ["M7", 471.392, 86.40],
  ["M7", 471.392, 120.96], ["M7", 471.392, 155.52], ["M7", 471.392, 190.08], ["M7", 471.392, 224.64],
  ["M7", 475.712, 17.28], ["M7", 475.712, 51.84], ["M7", 475.712, 86.40], ["M7", 475.712, 120.96],
  ["M7", 475.712, 155.52], ["M7", 475.712, 190.08], ["M7", 475.712, 224.64], ["M7", 480.032, 17.28],
  ["M7", 480.032, 51.84], ["M7", 480.032, 86.40], ["M7", 480.032, 120.96], ["M7", 480.032, 155.52],
  ["M7", 480.032, 190.08], ["M7", 480.032, 224.64], ["M7", 484.352, 17.28], ["M7", 484.352, 51.84],
  ["M7", 484.352, 86.40], ["M7", 484.352, 120.96], ["M7", 484.352, 155.52], ["M7", 484.352, 190.08],
  ["M7", 484.352, 224.64], ["M7", 488.672, 17.28], ["M7", 488.672, 51.84], ["M7", 488.672, 86.40],
  ["M7", 488.672, 120.96], ["M7", 488.672, 155.52], ["M7", 488.672, 190.08], ["M7", 488.672, 224.64],
  ["M7", 492.992, 17.28], ["M7", 492.992, 51.84], ["M7", 492.992, 86.40], ["M7", 492.992, 120.96],
  ["M7", 492.992, 155.52], ["M7", 492.992, 190.08], ["M7", 492.992, 224.64], ["M7", 497.312, 17.28],
  ["M7", 497.312, 51.84], ["M7", 497.312, 86.40], ["M7", 497.312, 120.96], ["M7", 497.312, 155.52],
  ["M7", 497.312, 190.08], ["M7", 497.312, 224.64], ["M7", 501.632, 17.28], ["M7", 501.632, 51.84],
  ["M7", 501.632, 86.40], ["M7", 501.632, 120.96], ["M7", 501.632, 155.52], ["M7", 501.632, 190.08],
  ["M7", 501.632, 224.64], ["M7", 505.952, 17.28], ["M7", 505.952, 51.84], ["M7", 505.952, 86.40],
  ["M7", 505.952, 120.96], ["M7", 505.952, 155.52], ["M7", 505.952, 190.08], ["M7", 505.952, 224.64],
  ["M7", 510.272, 17.28], ["M7", 510.272, 51.84], ["M7", 510.272, 86.40], ["M7", 510.272, 120.96],
  ["M7", 510.272, 155.52], ["M7", 510.272, 190.08], ["M7", 510.272, 224.64], ["M7", 514.592, 17.28],
  ["M7", 514.592, 51.84], ["M7", 514.592, 86.40], ["M7", 514.592, 120.96], ["M7", 514.592, 155.52],
  ["M7", 514.592, 190.08], ["M7", 514.592, 224.64], ["M7", 518.912, 17.28], ["M7", 518.912, 51.84],
  ["M7", 518.912, 86.40], ["M7", 518.912, 120.96], ["M7", 518.912, 155.52], ["M7", 518.912, 190.08],
  ["M7", 518.912, 224.64], ["M7", 523.232, 17.28], ["M7", 523.232, 51.84], ["M7", 523.232, 86.40],
  ["M7", 523.232, 120.96], ["M7", 523.232, 155.52], ["M7", 523.232, 190.08], ["M7", 523.232, 224.64],
]
sources.VSS = [
  ["M7", 4.160, 17.28], ["M7", 4.160, 51.84], ["M7", 4.160, 86.40], ["M7", 4.160, 120.96],
  ["M7", 4.160, 155.52], ["M7", 4.160, 190.08], ["M7", 4.160, 224.64], ["M7", 12.800, 17.28],
  ["M7", 12.800, 51.84], ["M7", 12.800, 86.40], ["M7", 12.800, 120.96], ["M7", 12.800, 155.52],
  ["M7", 12.800, 190.08], ["M7", 12.800, 224.64], ["M7", 21.440, 17.28], ["M7", 21.440, 51.84],
  ["M7", 21.440, 86.40], ["M7", 21.440, 120.96], ["M7", 21.440, 155.52], ["M7", 21.440, 190.08],
  ["M7", 21.440, 224.64], ["M7", 30.080, 17.28], ["M7", 30.080, 51.84], ["M7", 30.080, 86.40],
  ["M7", 30.080, 120.96], ["M7", 30.080, 155.52], ["M7", 30.080, 190.08], ["M7", 30.080, 224.64],
  ["M7", 38.720, 17.28], ["M7", 38.720, 51.84], ["M7", 38.720, 86.40], ["M7", 38.720, 120.96],
  ["M7", 38.720, 155.52], ["M7", 38.720, 190.08], ["M7", 38.720, 224.64], ["M7", 47.360, 17.28],
  ["M7", 47.360, 51.84], ["M7", 47.360, 86.40], ["M7", 47.360, 120.96], ["M7", 47.360, 155.52],
  ["M7", 47.360, 190.08], ["M7", 47.360, 224.64], ["M7", 56.000, 17.28], ["M7", 56.000, 51.84],
  ["M7", 56.000, 86.40], ["M7", 56.000, 120.96], ["M7", 56.000, 155.52], ["M7", 56.000, 190.08],
  ["M7", 56.000, 224.64], ["M7", 64.640, 17.28], ["M7", 64.640, 51.84], ["M7", 64.640, 86.40],
  ["M7", 64.640, 120.96], ["M7", 64.640, 155.52], ["M7", 64.640, 190.08], ["M7", 64.640, 224.64],
  ["M7", 73.280, 17.28], ["M7", 73.280, 51.84], ["M7", 73.280, 86.40], ["M7", 73.280, 120.96],
  ["M7", 73.280, 155.52], ["M7", 73.280, 190.08], ["M7", 73.280, 224.64], ["M7", 81.920, 17.28],
  ["M7", 81.920, 51.84], ["M7", 81.920, 86.40], ["M7", 81.920, 120.96], ["M7", 81.920, 155.52],
  ["M7", 81.920, 190.08], ["M7", 81.920, 224.64], ["M7", 90.560, 17.28], ["M7", 90.560, 51.84],
  ["M7", 90.560, 86.40], ["M7", 90.560, 120.96], ["M7", 90.560, 155.52], ["M7", 90.560, 190.08],
  ["M7", 90.560, 224.64], ["M7", 99.200, 17.28], ["M7", 99.200, 51.84], ["M7", 99.200, 86.40],
  ["M7", 99.200, 120.96], ["M7", 99.200, 155.52], ["M7", 99.200, 190.08], ["M7", 99.200, 224.64],
  ["M7", 107.840, 17.28], ["M7", 107.840, 51.84], ["M7", 107.840, 86.40], ["M7", 107.840, 120.96],
  ["M7", 107.840, 155.52], ["M7", 107.840, 190.08], ["M7", 107.840, 224.64], ["M7", 116.480, 17.28],
  ["M7", 116.480, 51.84], ["M7", 116.480, 86.40], ["M7", 116.480, 120.96], ["M7", 116.480, 155.52],
  ["M7", 116.480, 190.08], ["M7", 116.480, 224.64], ["M7", 125.120, 17.28], ["M7", 125.120, 51.84],
  ["M7", 125.120, 86.40], ["M7", 125.120, 120.96], ["M7", 125.120, 155.52], ["M7", 125.120, 190.08],
  ["M7", 125.120, 224.64], ["M7", 133.760, 17.28], ["M7", 133.760, 51.84], ["M7", 133.760, 86.40],
  ["M7", 133.760, 120.96], ["M7", 133.760, 155.52], ["M7", 133.760, 190.08], ["M7", 133.760, 224.64],
  ["M7", 142.400, 17.28], ["M7", 142.400, 51.84], ["M7", 142.400, 86.40], ["M7", 142.400, 120.96],
  ["M7", 142.400, 155.52], ["M7", 142.400, 190.08], ["M7", 142.400, 224.64], ["M7", 151.040, 17.28],
  ["M7", 151.040, 51.84], ["M7", 151.040, 86.40], ["M7", 151.040, 120.96], ["M7", 151.040, 155.52],
  ["M7", 151.040, 190.08], ["M7", 151.040, 224.64], ["M7", 159.680, 17.28], ["M7", 159.680, 51.84],
  ["M7", 159.680, 86.40], ["M7", 159.680, 120.96], ["M7", 159.680, 155.52], ["M7", 159.680, 190.08],
  ["M7", 159.680, 224.64], ["M7", 168.320, 17.28], ["M7", 168.320, 51.84], ["M7", 168.320, 86.40],
  ["M7", 168.320, 120.96], ["M7", 168.320, 155.52], ["M7", 168.320, 190.08], ["M7", 168.320, 224.64],
  ["M7", 176.960, 17.28], ["M7", 176.960, 51.84], ["M7", 176.960, 86.40], ["M7", 176.960, 120.96],
  ["M7", 176.960, 155.52], ["M7", 176.960, 190.08], ["M7", 176.960, 224.64], ["M7", 185.600, 17.28],
  ["M7", 185.600, 51.84], ["M7", 185.600, 86.40], ["M7", 185.600, 120.96], ["M7", 185.600, 155.52],
  ["M7", 185.600, 190.08], ["M7", 185.600, 224.64], ["M7", 194.240, 17.28], ["M7", 194.240, 51.84],
  ["M7", 194.240, 86.40], ["M7", 194.240, 120.96], ["M7", 194.240, 155.52], ["M7", 194.240, 190.08],
  ["M7", 194.240, 224.64], ["M7", 202.880, 17.28], ["M7", 202.880, 51.84], ["M7", 202.880, 86.40],
  ["M7", 202.880, 120.96], ["M7", 202.880, 155.52], ["M7", 202.880, 190.08], ["M7", 202.880, 224.64],
  ["M7", 211.520, 17.28], ["M7", 211.520, 51.84], ["M7", 211.520, 86.40], ["M7", 211.520, 120.96],
  ["M7", 211.520, 155.52], ["M7", 211.520, 190.08], ["M7", 211.520, 224.64], ["M7", 220.160, 17.28],
  ["M7", 220.160, 51.84], ["M7", 220.160, 86.40], ["M7", 220.160, 120.96], ["M7", 220.160, 155.52],
  ["M7", 220.160, 190.08], ["M7", 220.160, 224.64], ["M7", 228.800, 17.28], ["M7", 228.800, 51.84],
  ["M7", 228.800, 86.40], ["M7", 228.800, 120.96], ["M7", 228.800, 155.52], ["M7", 228.800, 190.08],
  ["M7", 228.800, 224.64], ["M7", 237.440, 17.28], ["M7", 237.440, 51.84], ["M7", 237.440, 86.40],
  ["M7", 237.440, 120.96], ["M7", 237.440, 155.52], ["M7", 237.440, 190.08], ["M7", 237.440, 224.64],
  ["M7", 246.080, 17.28], ["M7", 246.080, 51.84], ["M7", 246.080, 86.40], ["M7", 246.080, 120.96],
  ["M7", 246.080, 155.52], ["M7", 246.080, 190.08], ["M7", 246.080, 224.64], ["M7", 254.720, 17.28],
  ["M7", 254.720, 51.84], ["M7", 254.720, 86.40], ["M7", 254.720, 120.96], ["M7", 254.720, 155.52],
  ["M7", 254.720, 190.08], ["M7", 254.720, 224.64], ["M7", 259.040, 17.28], ["M7", 259.040, 51.84],
  ["M7", 259.040, 86.40], ["M7", 259.040, 120.96], ["M7", 259.040, 155.52], ["M7", 259.040, 190.08],
  ["M7", 259.040, 224.64], ["M7", 263.360, 17.28], ["M7", 263.360, 51.84], ["M7", 263.360, 86.40],
  ["M7", 263.360, 120.96], ["M7", 263.360, 155.52], ["M7", 263.360, 190.08], ["M7", 263.360, 224.64],
  ["M7", 267.680, 17.28], ["M7", 267.680, 51.84], ["M7", 267.680, 86.40], ["M7", 267.680, 120.96],
  ["M7", 267.680, 155.52], ["M7", 267.680, 190.08], ["M7", 267.680, 224.64], ["M7", 272.000, 17.28],
  ["M7", 272.000, 51.84], ["M7", 272.000, 86.40], ["M7", 272.000, 120.96], ["M7", 272.000, 155.52],
  ["M7", 272.000, 190.08], ["M7", 272.000, 224.64], ["M7", 276.320, 17.28], ["M7", 276.320, 51.84],
  ["M7", 276.320, 86.40], ["M7", 276.320, 120.96], ["M7", 276.320, 155.52], ["M7", 276.320, 190.08],
  ["M7", 276.320, 224.64], ["M7", 280.640, 17.28], ["M7", 280.640, 51.84], ["M7", 280.640, 86.40],
  ["M7", 280.640, 120.96], ["M7", 280.640, 155.52], ["M7", 280.640, 190.08], ["M7", 280.640, 224.64],
  ["M7", 284.960, 17.28], ["M7", 284.960, 51.84], ["M7", 284.960, 86.40], ["M7", 284.960, 120.96],
  ["M7", 284.960, 155.52], ["M7", 284.960, 190.08], ["M7", 284.960, 224.64], ["M7", 289.280, 17.28],
  ["M7", 289.280, 51.84], ["M7", 289.280, 86.40], ["M7", 289.280, 120.96], ["M7", 289.280, 155.52],
  ["M7", 289.280, 190.08], ["M7", 289.280, 224.64], ["M7", 293.600, 17.28], ["M7", 293.600, 51.84],
  ["M7", 293.600, 86.40], ["M7", 293.600, 120.96], ["M7", 293.600, 155.52], ["M7", 293.600, 190.08],
  ["M7", 293.600, 224.64], ["M7", 297.920, 17.28], ["M7", 297.920, 51.84], ["M7", 297.920, 86.40],
  ["M7", 297.920, 120.96], ["M7", 297.920, 155.52], ["M7", 297.920, 190.08], ["M7", 297.920, 224.64],
  ["M7", 302.240, 17.28], ["M7", 302.240, 51.84], ["M7", 302.240, 86.40], ["M7", 302.240, 120.96],
  ["M7", 302.240, 155.52], ["M7", 302.240, 190.08], ["M7", 302.240, 224.64], ["M7", 306.560, 17.28],
  ["M7", 306.560, 51.84], ["M7", 306.560, 86.40], ["M7", 306.560, 120.96], ["M7", 306.560, 155.52],
  ["M7", 306.560, 190.08], ["M7", 306.560, 224.64], ["M7", 310.880, 17.28], ["M7", 310.880, 51.84],
  ["M7", 310.880, 86.40], ["M7", 310.880, 120.96], ["M7", 310.880, 155.52], ["M7", 310.880, 190.08],
  ["M7", 310.880, 224.64], ["M7", 315.200, 17.28], ["M7", 315.200, 51.84], ["M7", 315.200, 86.40],
  ["M7", 315.200, 120.96], ["M7", 315.200, 155.52], ["M7", 315.200, 190.08], ["M7", 315.200, 224.64],
  ["M7", 319.520, 17.28], ["M7", 319.520, 51.84], ["M7", 319.520, 86.40], ["M7", 319.520, 120.96],
  ["M7", 319.520, 155.52], ["M7", 319.520, 190.08], ["M7", 319.520, 224.64], ["M7", 323.840, 17.28],
  ["M7", 323.840, 51.84], ["M7", 323.840, 86.40], ["M7", 323.840, 120.96], ["M7", 323.840, 155.52],
  ["M7", 323.840, 190.08], ["M7", 323.840, 224.64], ["M7", 328.160, 17.28], ["M7", 328.160, 51.84],
  ["M7", 328.160, 86.40], ["M7", 328.160, 120.96], ["M7", 328.160, 155.52], ["M7", 328.160, 190.08],
  ["M7", 328.160, 224.64], ["M7", 332.480, 17.28], ["M7", 332.480, 51.84], ["M7", 332.480, 86.40],
  ["M7", 332.480, 120.96], ["M7", 332.480, 155.52], ["M7", 332.480, 190.08], ["M7", 332.480, 224.64],
  ["M7", 336.800, 17.28], ["M7", 336.800, 51.84], ["M7", 336.800, 86.40], ["M7", 336.800, 120.96],
  ["M7", 336.800, 155.52], ["M7", 336.800, 190.08], ["M7", 336.800, 224.64], ["M7", 341.120, 17.28],
  ["M7", 341.120, 51.84], ["M7", 341.120, 86.40], ["M7", 341.120, 120.96], ["M7", 341.120, 155.52],
  ["M7", 341.120, 190.08], ["M7", 341.120, 224.64], ["M7", 345.440, 17.28], ["M7", 345.440, 51.84],
  ["M7", 345.440, 86.40], ["M7", 345.440, 120.96], ["M7", 345.440, 155.52], ["M7", 345.440, 190.08],
  ["M7", 345.440, 224.64], ["M7", 349.760, 17.28], ["M7", 349.760, 51.84], ["M7", 349.760, 86.40],
  ["M7", 349.760, 120.96], ["M7", 349.760, 155.52], ["M7", 349.760, 190.08], ["M7", 349.760, 224.64],
  ["M7", 354.080, 17.28], ["M7", 354.080, 51.84], ["M7", 354.080, 86.40], ["M7", 354.080, 120.96],
  ["M7", 354.080, 155.52], ["M7", 354.080, 190.08], ["M7", 354.080, 224.64], ["M7", 358.400, 17.28],
  ["M7", 358.400, 51.84], ["M7", 358.400, 86.40], ["M7", 358.400, 120.96], ["M7", 358.400, 155.52],
  ["M7", 358.400, 190.08], ["M7", 358.400, 224.64], ["M7", 362.720, 17.28], ["M7", 362.720, 51.84],
  ["M7", 362.720, 86.40], ["M7", 362.720, 120.96], ["M7", 362.720, 155.52], ["M7", 362.720, 190.08],
  ["M7", 362.720, 224.64], ["M7", 367.040, 17.28], ["M7", 367.040, 51.84], ["M7", 367.040, 86.40],
  ["M7", 367.040, 120.96], ["M7", 367.040, 155.52], ["M7", 367.040, 190.08], ["M7", 367.040, 224.64],
  ["M7", 371.360, 17.28], ["M7", 371.360, 51.84], ["M7", 371.360, 86.40], ["M7", 371.360, 120.96],
  ["M7", 371.360, 155.52], ["M7", 371.360, 190.08], ["M7", 371.360, 224.64], ["M7", 375.680, 17.28],
  ["M7", 375.680, 51.84], ["M7", 375.680, 86.40], ["M7", 375.680, 120.96], ["M7", 375.680, 155.52],
  ["M7", 375.680, 190.08], ["M7", 375.680, 224.64], ["M7", 380.000, 17.28], ["M7", 380.000, 51.84],
  ["M7", 380.000, 86.40], ["M7", 380.000, 120.96], ["M7", 380.000, 155.52], ["M7", 380.000, 190.08],
  ["M7", 380.000, 224.64], ["M7", 384.320, 17.28], ["M7", 384.320, 51.84], ["M7", 384.320, 86.40],
  ["M7", 384.320, 120.96], ["M7", 384.320, 155.52], ["M7", 384.320, 190.08], ["M7", 384.320, 224.64],
  ["M7", 388.640, 17.28], ["M7", 388.640, 51.84], ["M7", 388.640, 86.40], ["M7", 388.640, 120.96],
  ["M7", 388.640, 155.52], ["M7", 388.640, 190.08], ["M7", 388.640, 224.64], ["M7", 392.960, 17.28],
  ["M7", 392.960, 51.84], ["M7", 392.960, 86.40], ["M7", 392.960, 120.96], ["M7", 392.960, 155.52],
  ["M7", 392.960, 190.08], ["M7", 392.960, 224.64], ["M7", 397.280, 17.28], ["M7", 397.280, 51.84],
  ["M7", 397.280, 86.40], ["M7", 397.280, 120.96], ["M7", 397.280, 155.52], ["M7", 397.280, 190.08],
  ["M7", 397.280, 224.64], ["M7", 401.600, 17.28], ["M7", 401.600, 51.84], ["M7", 401.600, 86.40],
  ["M7", 401.600, 120.96], ["M7", 401.600, 155.52], ["M7", 401.600, 190.08], ["M7", 401.600, 224.64],
  ["M7", 405.920, 17.28], ["M7", 405.920, 51.84], ["M7", 405.920, 86.40], ["M7", 405.920, 120.96],
  ["M7", 405.920, 155.52], ["M7", 405.920, 190.08], ["M7", 405.920, 224.64], ["M7", 410.240, 17.28],
  ["M7", 410.240, 51.84], ["M7", 410.240, 86.40], ["M7", 410.240, 120.96], ["M7", 410.240, 155.52],
  ["M7", 410.240, 190.08], ["M7", 410.240, 224.64], ["M7", 414.560, 17.28], ["M7", 414.560, 51.84],
  ["M7", 414.560, 86.40], ["M7", 414.560, 120.96], ["M7", 414.560, 155.52], ["M7", 414.560, 190.08],
  ["M7", 414.560, 224.64], ["M7", 418.880, 17.28], ["M7", 418.880, 51.84], ["M7", 418.880, 86.40],
  ["M7", 418.880, 120.96], ["M7", 418.880, 155.52], ["M7", 418.880, 190.08], ["M7", 418.880, 224.64],
  ["M7", 423.200, 17.28], ["M7", 423.200, 51.84], ["M7", 423.200, 86.40], ["M7", 423.200, 120.96],
  ["M7", 423.200, 155.52], ["M7", 423.200, 190.08], ["M7", 423.200, 224.64], ["M7", 427.520, 17.28],
  ["M7", 427.520, 51.84], ["M7", 427.520, 86.40], ["M7", 427.520, 120.96], ["M7", 427.520, 155.52],
  ["M7", 427.520, 190.08], ["M7", 427.520, 224.64], ["M7", 431.840, 17.28], ["M7", 431.840, 51.84],
  ["M7", 431.840, 86.40], ["M7", 431.840, 120.96], ["M7", 431.840, 155.52], ["M7", 431.840, 190.08],
  ["M7", 431.840, 224.64], ["M7", 436.160, 17.28], ["M7", 436.160, 51.84], ["M7", 436.160, 86.40],
  ["M7", 436.160, 120.96], ["M7", 436.160, 155.52], ["M7", 436.160, 190.08], ["M7", 436.160, 224.64],
  ["M7", 440.480, 17.28], ["M7", 440.480, 51.84], ["M7", 440.480, 86.40], ["M7", 440.480, 120.96],
  ["M7", 440.480, 155.52], ["M7", 440.480, 190.08], ["M7", 440.480, 224.64], ["M7", 444.800, 17.28],
  ["M7", 444.800, 51.84], ["M7", 444.800, 86.40], ["M7", 444.800, 120.96], ["M7", 444.800, 155.52],
  ["M7", 444.800, 190.08], ["M7", 444.800, 224.64], ["M7", 449.120, 17.28], ["M7", 449.120, 51.84],
  ["M7", 449.120, 86.40], ["M7", 449.120, 120.96], ["M7", 449.120, 155.52], ["M7", 449.120, 190.08],
  ["M7", 449.120, 224.64], ["M7", 453.440, 17.28], ["M7", 453.440, 51.84], ["M7", 453.440, 86.40],
  ["M7", 453.440, 120.96], ["M7", 453.440, 155.52], ["M7", 453.440, 190.08], ["M7", 453.440, 224.64],
  ["M7", 457.760, 17.28], ["M7", 457.760, 51.84], ["M7", 457.760, 86.40], ["M7", 457.760, 120.96],
  ["M7", 457.760, 155.52], ["M7", 457.760, 190.08], ["M7", 457.760, 224.64], ["M7", 462.080, 17.28],
  ["M7", 462.080, 51.84], ["M7", 462.080, 86.40], ["M7", 462.080, 120.96], ["M7", 462.080, 155.52],
  ["M7", 462.080, 190.08], ["M7", 462.080, 224.64], ["M7", 466.400, 17.28], ["M7", 466.400, 51.84],
  ["M7", 466.400, 86.40], ["M7", 466.400, 120.96], ["M7", 466.400, 155.52], ["M7", 466.400, 190.08],
  ["M7", 466.400, 224.64], ["M7", 470.720, 17.28], ["M7", 470.720, 51.84], ["M7", 470.720, 86.40],
  ["M7", 470.720, 120.96], ["M7", 470.720, 155.52], ["M7", 470.720, 190.08], ["M7", 470.720, 224.64],
  ["M7", 475.040, 17.28], ["M7", 475.040, 51.84], ["M7", 475.040, 86.40], ["M7", 475.040, 120.96],
  ["M7", 475.040, 155.52], ["M7", 475.040, 190.08], ["M7", 475.040, 224.64], ["M7", 479.360, 17.28],
  ["M7", 479.360, 51.84], ["M7", 479.360, 86.40], ["M7", 479.360, 120.96], ["M7", 479.360, 155.52],
  ["M7", 479.360, 190.08], ["M7", 479.360, 224.64], ["M7", 483.680, 17.28], ["M7", 483.680, 51.84],
  ["M7", 483.680, 86.40], ["M7", 483.680, 120.96], ["M7", 483.680, 155.52], ["M7", 483.680, 190.08],
  ["M7", 483.680, 224.64], ["M7", 488.000, 17.28], ["M7", 488.000, 51.84], ["M7", 488.000, 86.40],
  ["M7", 488.000, 120.96], ["M7", 488.000, 155.52], ["M7", 488.000, 190.08], ["M7", 488.000, 224.64],
  ["M7", 492.320, 17.28], ["M7", 492.320, 51.84], ["M7", 492.320, 86.40], ["M7", 492.320, 120.96],
  ["M7", 492.320, 155.52], ["M7", 492.320, 190.08], ["M7", 492.320, 224.64], ["M7", 496.640, 17.28],
  ["M7", 496.640, 51.84], ["M7", 496.640, 86.40], ["M7", 496.640, 120.96], ["M7", 496.640, 155.52],
  ["M7", 496.640, 190.08], ["M7", 496.640, 224.64], ["M7", 500.960, 17.28], ["M7", 500.960, 51.84],
  ["M7", 500.960, 86.40], ["M7", 500.960, 120.96], ["M7", 500.960, 155.52], ["M7", 500.960, 190.08],
  ["M7", 500.960, 224.64], ["M7", 505.280, 17.28], ["M7", 505.280, 51.84], ["M7", 505.280, 86.40],
  ["M7", 505.280, 120.96], ["M7", 505.280, 155.52], ["M7", 505.280, 190.08], ["M7", 505.280, 224.64],
  ["M7", 509.600, 17.28], ["M7", 509.600, 51.84], ["M7", 509.600, 86.40], ["M7", 509.600, 120.96],
  ["M7", 509.600, 155.52], ["M7", 509.600, 190.08], ["M7", 509.600, 224.64], ["M7", 513.920, 17.28],
  ["M7", 513.920, 51.84], ["M7", 513.920, 86.40], ["M7", 513.920, 120.96], ["M7", 513.920, 155.52],
  ["M7", 513.920, 190.08], ["M7", 513.920, 224.64], ["M7", 518.240, 17.28], ["M7", 518.240, 51.84],
  ["M7", 518.240, 86.40], ["M7", 518.240, 120.96], ["M7", 518.240, 155.52], ["M7", 518.240, 190.08],
  ["M7", 518.240, 224.64], ["M7", 522.560, 17.28], ["M7", 522.560, 51.84], ["M7", 522.560, 86.40],
  ["M7", 522.560, 120.96], ["M7", 522.560, 155.52], ["M7", 522.560, 190.08], ["M7", 522.560, 224.64],
]

# Hold of at least 3 ps in both modes at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Metal only: no cell added, removed, moved or resized, and no net rerouted
# beyond the eleven that the stage reports (three data inputs, the three
# nets of the ID select terms, three spare outputs and two tie nets)
[[goal]]
figure = "nets_rerouted"
max = 11

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
