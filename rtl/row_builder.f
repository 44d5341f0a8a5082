rtl/bvp_clock_gate.sv
rtl/bvp_sram_256x128.sv
rtl/bvp_row_input.sv
rtl/bvp_row_merge.sv
rtl/bvp_row_frames.sv
rtl/bvp_row_banks.sv
rtl/bvp_row_reciprocal.sv
rtl/bvp_row_channel.sv
rtl/bvp_row_readout.sv
rtl/bvp_row_output.sv
rtl/bvp_row_builder.sv
