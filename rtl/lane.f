rtl/bvp_lane_mantissa.sv
rtl/bvp_lane_input_queue.sv
rtl/bvp_lane_score.sv
rtl/bvp_lane_loop.sv
rtl/bvp_lane_ring.sv
rtl/bvp_lane_pass2.sv
rtl/bvp_lane_result_buffer.sv
rtl/bvp_sram_128x64.sv
rtl/bvp_sram_64x64.sv
rtl/bvp_lane.sv
