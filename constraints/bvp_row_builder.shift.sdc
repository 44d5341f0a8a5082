# bvp_row_builder, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift with the core reset released
# The tester holds scan_en high and the top's reset pins high for the whole
# shift, so the synchronized reset at rst_n stays high too.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs further
# They have a typical view only, so they get 10% each way at every corner.
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every data port, 30% of the period outside
set data_inputs [get_ports {result_valid* result_data* frame_valid frame_serial* cfg_rows* cell_ready scan_in*}]
set data_outputs [get_ports {result_ready* frame_ready frame_drained cell_valid cell_data* cell_row_end
                             cell_frame_end scan_out*}]

# Hold budgets of the inputs, and of the outputs into other partitions
# They come from the top's context and are generated (Bludenz-BVP
# specification, section Partition hold budgets).
source [file join [file dirname [info script]] bvp_row_builder.shift.budgets.sdc]
set_input_delay {*}$core -max 3000 $data_inputs
set_output_delay {*}$core -max 3000 $data_outputs
set_output_delay {*}$core -min 0 [get_ports {frame_ready frame_drained cell_valid cell_data* cell_row_end
                                                     cell_frame_end scan_out*}]
