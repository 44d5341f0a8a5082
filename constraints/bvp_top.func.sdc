# bvp_top, functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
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

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the partitions once
# Their timing views carry the partitions' own 5% derates in every arc, so
# the views themselves are not derated again. In a flat session the
# partitions are hierarchical, the filter finds none, and their cells keep
# the 5% above.
set partition_views [get_cells -quiet -filter "is_hierarchical == 0" {u_lane0 u_lane1 u_lane2 u_lane3 u_row_builder}]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 1.0 $partition_views
  set_timing_derate -late -cell_delay 1.0 $partition_views
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Point stream, west edge
set point_inputs [get_ports {pt_valid pt_data*}]
set_input_delay {*}$core -max 560 $point_inputs
set_input_delay {*}$core -min 0 $point_inputs
set_output_delay {*}$core -max 560 [get_ports pt_ready]
set_output_delay {*}$core -min 0 [get_ports pt_ready]

# Cell output, north edge
set cell_outputs [get_ports {cell_valid cell_data* cell_row_end cell_frame_end}]
set_input_delay {*}$core -max 810 [get_ports cell_ready]
set_input_delay {*}$core -min 0 [get_ports cell_ready]
set_output_delay {*}$core -max 810 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs

# Register port, half the reg_clk period each way
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 10000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 10000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Scan ports
# Chain 11 runs through the reg_clk registers, the others on clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 250 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 250 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[11]}]

# Scan enable in the layout flow
# scan_en changes only between shift and capture, under the tester's 10 ns
# clock, so its paths get 8 ns instead of the functional period.
if {$scan_enable_free} {
  set_input_delay {*}$core -max 250 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_max_delay 8000 -from [get_ports scan_en]
}

# Asynchronous resets
# Each reset pin enters a reset synchronizer, and reg_rst_n also a plain
# synchronizer on clk. Their delay across the die is bounded, and they have no
# hold or removal check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Core reset through the row builder to the cell outputs
# The row builder clears cell_valid and the end flags with its rst_n pin
# through one gate, so that they fall as soon as the reset asserts. That edge
# is asynchronous, and the release cannot pass the gate, because the row
# builder's retimed reset still holds its output register clear in that
# cycle, which an assertion in its output stage checks.
set_false_path -through [get_pins u_row_builder/rst_n] -to [get_ports {cell_valid cell_row_end cell_frame_end}]

# Register-port crossings
# Request and acknowledge levels pass through two-stage synchronizers, and
# address, data and read data are held while the levels cross. A bound of one
# clk period keeps the held words settled before the synchronized level.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
