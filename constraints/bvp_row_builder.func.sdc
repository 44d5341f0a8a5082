# bvp_row_builder, functional mode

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

# Lane results, south and west edges
# Flop to flop: each side keeps 40% of the period, and the channel or the
# top's north-west region and the skew between the partitions take the rest.
set_input_delay {*}$core -max 750 [get_ports {result_valid* result_data*}]
set_output_delay {*}$core -max 750 [get_ports result_ready*]

# Frame tokens and drain status, west edge
# Flop to flop since the tokens are registered at the pins.
set_input_delay {*}$core -max 750 [get_ports {frame_valid frame_serial*}]
set_output_delay {*}$core -max 750 [get_ports {frame_ready frame_drained}]
set_output_delay {*}$core -min 0 [get_ports {frame_ready frame_drained}]

# Row count, west edge
# Static while points flow, but timed, from the distributor's registers.
set_input_delay {*}$core -max 400 [get_ports cfg_rows*]

# Cell output, north edge
# The top's budget at its pins plus 30 ps for its port buffers and the wire
# across the north strip. cell_ready gets 50 ps there, since its port buffer
# drives the row builder's pin through the strip.
set cell_outputs [get_ports {cell_valid cell_data* cell_row_end cell_frame_end}]
set_input_delay {*}$core -max 860 [get_ports cell_ready]
set_output_delay {*}$core -max 840 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs

# Core reset from the top's reset synchronizer
set_input_delay {*}$core -max 250 [get_ports rst_n]

# Reset to the cell outputs
# rst_n clears cell_valid and the end flags through one gate, so that they
# fall as soon as the reset asserts. That edge is asynchronous. The release
# cannot pass the gate, because the retimed reset still holds the output
# register clear in that cycle, which an assertion in the output stage checks.
set_false_path -from [get_ports rst_n] -to $cell_outputs

# Scan ports
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Hold budgets of the inputs, and of the outputs into other partitions
# They come from the top's context and are generated (Bludenz-BVP
# specification, section Partition hold budgets).
source [file join [file dirname [info script]] bvp_row_builder.func.budgets.sdc]

# Scan enable in the layout flow
# scan_en changes only between shift and capture, under the tester's 10 ns
# clock, so its paths get 8 ns instead of the functional period.
if {$scan_enable_free} {
  set_input_delay {*}$core -max 250 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_max_delay 8000 -from [get_ports scan_en]
}
