{
  "top": "bvp_lane",
  "files": [
    "rtl/bvp_clock_gate.sv",
    "rtl/bvp_lane_mantissa.sv",
    "rtl/bvp_lane_input_queue.sv",
    "rtl/bvp_lane_score.sv",
    "rtl/bvp_lane_loop.sv",
    "rtl/bvp_lane_ring.sv",
    "rtl/bvp_lane_pass2.sv",
    "rtl/bvp_lane_result_buffer.sv",
    "rtl/bvp_sram_128x64.sv",
    "rtl/bvp_sram_64x64.sv",
    "rtl/bvp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bvp_tb",
    "files": [
      "rtl/bvp_sram_256x128.sv",
      "rtl/bvp_row_input.sv",
      "rtl/bvp_row_merge.sv",
      "rtl/bvp_row_frames.sv",
      "rtl/bvp_row_banks.sv",
      "rtl/bvp_row_reciprocal.sv",
      "rtl/bvp_row_channel.sv",
      "rtl/bvp_row_readout.sv",
      "rtl/bvp_row_output.sv",
      "rtl/bvp_row_builder.sv",
      "rtl/bvp_sync.sv",
      "rtl/bvp_reset_sync.sv",
      "rtl/bvp_distributor_input.sv",
      "rtl/bvp_distributor_cutter.sv",
      "rtl/bvp_distributor_dealer.sv",
      "rtl/bvp_distributor_tokens.sv",
      "rtl/bvp_distributor_config.sv",
      "rtl/bvp_distributor_counters.sv",
      "rtl/bvp_point_distributor.sv",
      "rtl/bvp_reg_bank.sv",
      "rtl/bvp_reg_port.sv",
      "rtl/bvp_top.sv",
      "tb/bvp_tb_port_monitor.sv",
      "tb/bvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pillar16",
      "+test=pillar32",
      "+test=pillar4",
      "+test=registers",
      "+test=backpressure",
      "+test=long_pillars",
      "+test=empty_and_dropped",
      "+test=config_change",
      "+test=resets",
      "+test=mixed",
      "+test=score_word"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/bvp_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bvp_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
