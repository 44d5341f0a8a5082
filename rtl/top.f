rtl/bvp_sync.sv
rtl/bvp_reset_sync.sv
rtl/bvp_clock_gate.sv
rtl/bvp_distributor_input.sv
rtl/bvp_distributor_cutter.sv
rtl/bvp_distributor_dealer.sv
rtl/bvp_distributor_tokens.sv
rtl/bvp_distributor_config.sv
rtl/bvp_distributor_counters.sv
rtl/bvp_point_distributor.sv
rtl/bvp_reg_bank.sv
rtl/bvp_reg_port.sv
rtl/bvp_top.sv
