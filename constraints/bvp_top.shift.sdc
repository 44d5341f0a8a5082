# bvp_top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift with both resets released
# The tester holds scan_en high and both reset pins high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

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

# Core ports, 30% of the period outside
set core_inputs [get_ports {pt_valid pt_data* cell_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {pt_ready cell_valid cell_data* cell_row_end cell_frame_end scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                             scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register-port ports, 30% of the period outside
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[11]}]
set_input_delay {*}$register_port -max 3000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 3000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Register-port crossings
# The synchronizers are not on the chains and still sample across the two
# clocks while shifting, so the crossings keep the functional bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
