# bvp_lane, functional mode

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off
# The layout flow sets SCAN_ENABLE_FREE to 1 and leaves scan_en free, so that
# the shift paths through the scan inputs get hold repair as well.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {!$scan_enable_free} {
  # Functional mode: scan_en is held low at the pin.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Sharp edges at the outputs
# A port buffer can stand far from its pin, beside the register that feeds
# it, and the next lane's pin then saw 322 ps of slew at SS against its 320 ps
# limit (run signoff-bvp_top-4), on a wire that the top cannot buffer.
set_max_transition 150 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the register files further
# They have a typical view only, so they get 10% each way at every corner.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Beat bus, west and east edges
# Flop to flop across a channel: each side keeps 40% of the period, and the
# channel wire and the skew between the partitions take the rest.
set_input_delay {*}$core -max 750 [get_ports {beat_in_valid beat_in_data*}]
set_output_delay {*}$core -max 750 [get_ports {beat_out_valid beat_out_data*}]

# Credits, north edge
set_output_delay {*}$core -max 750 [get_ports {credit_point credit_segment}]
set_output_delay {*}$core -min 0 [get_ports {credit_point credit_segment}]

# Result bus, north edge
# Lanes 0 and 1 reach the row builder through the top's north-west region, so
# the top keeps the same share as across a channel.
set_output_delay {*}$core -max 750 [get_ports {result_valid result_data*}]
set_input_delay {*}$core -max 750 [get_ports result_ready]

# Configuration and lane number, north edge
# Static while points flow, but timed. The top drives them from the
# distributor's registers in its west column, up to 400 um away.
set static_inputs [get_ports {cfg_weight* cfg_bias* lane_id*}]
set_input_delay {*}$core -max 400 $static_inputs
set_input_delay {*}$core -min 0 [get_ports lane_id*]

# Core reset from the top's reset synchronizer
set_input_delay {*}$core -max 400 [get_ports rst_n]

# Scan ports
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Hold budgets of the inputs, and of the outputs into other partitions
# They come from the top's context and are generated (Bludenz-BVP
# specification, section Partition hold budgets).
source [file join [file dirname [info script]] bvp_lane.func.budgets.sdc]

# Scan enable in the layout flow
# scan_en changes only between shift and capture, under the tester's 10 ns
# clock, so its paths get 8 ns instead of the functional period.
if {$scan_enable_free} {
  set_input_delay {*}$core -max 250 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_max_delay 8000 -from [get_ports scan_en]
}
