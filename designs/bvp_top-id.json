{
  "top": "bvp_top",
  "files": [
    "build/id/base/source/rtl/bvp_lane_mantissa.sv",
    "build/id/base/source/rtl/bvp_lane_input_queue.sv",
    "build/id/base/source/rtl/bvp_lane_score.sv",
    "build/id/base/source/rtl/bvp_lane_loop.sv",
    "build/id/base/source/rtl/bvp_lane_ring.sv",
    "build/id/base/source/rtl/bvp_lane_pass2.sv",
    "build/id/base/source/rtl/bvp_lane_result_buffer.sv",
    "build/id/base/source/rtl/bvp_sram_128x64.sv",
    "build/id/base/source/rtl/bvp_sram_64x64.sv",
    "build/id/base/source/rtl/bvp_lane.sv",
    "build/id/base/source/rtl/bvp_clock_gate.sv",
    "build/id/base/source/rtl/bvp_sram_256x128.sv",
    "build/id/base/source/rtl/bvp_row_input.sv",
    "build/id/base/source/rtl/bvp_row_merge.sv",
    "build/id/base/source/rtl/bvp_row_frames.sv",
    "build/id/base/source/rtl/bvp_row_banks.sv",
    "build/id/base/source/rtl/bvp_row_reciprocal.sv",
    "build/id/base/source/rtl/bvp_row_channel.sv",
    "build/id/base/source/rtl/bvp_row_readout.sv",
    "build/id/base/source/rtl/bvp_row_output.sv",
    "build/id/base/source/rtl/bvp_row_builder.sv",
    "build/id/base/source/rtl/bvp_sync.sv",
    "build/id/base/source/rtl/bvp_reset_sync.sv",
    "build/id/base/source/rtl/bvp_distributor_input.sv",
    "build/id/base/source/rtl/bvp_distributor_cutter.sv",
    "build/id/base/source/rtl/bvp_distributor_dealer.sv",
    "build/id/base/source/rtl/bvp_distributor_tokens.sv",
    "build/id/base/source/rtl/bvp_distributor_config.sv",
    "build/id/base/source/rtl/bvp_distributor_counters.sv",
    "build/id/base/source/rtl/bvp_point_distributor.sv",
    "build/id/base/source/rtl/bvp_reg_bank.sv",
    "build/id/base/source/rtl/bvp_reg_port.sv",
    "build/id/base/source/rtl/bvp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "build/id/base/source/tb/bvp_tb_port_monitor.sv",
      "build/id/base/source/tb/bvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/release-1.2"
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
    "timescale": "1ns/1ps"
  },
  "spec": "build/id/base/source/doc/plan.rst",
  "model": "build/id/base/source/model/bvp_model.py",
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
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "bvp_lane",
      "model": [
        "build/id/base/source/rtl/bvp_clock_gate.sv",
        "build/id/base/source/rtl/bvp_lane_mantissa.sv",
        "build/id/base/source/rtl/bvp_lane_input_queue.sv",
        "build/id/base/source/rtl/bvp_lane_score.sv",
        "build/id/base/source/rtl/bvp_lane_loop.sv",
        "build/id/base/source/rtl/bvp_lane_ring.sv",
        "build/id/base/source/rtl/bvp_lane_pass2.sv",
        "build/id/base/source/rtl/bvp_lane_result_buffer.sv",
        "build/id/base/source/rtl/bvp_sram_128x64.sv",
        "build/id/base/source/rtl/bvp_sram_64x64.sv",
        "build/id/base/source/rtl/bvp_lane.sv"
      ]
    },
    {
      "name": "bvp_row_builder",
      "model": [
        "build/id/base/source/rtl/bvp_clock_gate.sv",
        "build/id/base/source/rtl/bvp_sram_256x128.sv",
        "build/id/base/source/rtl/bvp_row_input.sv",
        "build/id/base/source/rtl/bvp_row_merge.sv",
        "build/id/base/source/rtl/bvp_row_frames.sv",
        "build/id/base/source/rtl/bvp_row_banks.sv",
        "build/id/base/source/rtl/bvp_row_reciprocal.sv",
        "build/id/base/source/rtl/bvp_row_channel.sv",
        "build/id/base/source/rtl/bvp_row_readout.sv",
        "build/id/base/source/rtl/bvp_row_output.sv",
        "build/id/base/source/rtl/bvp_row_builder.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bvp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
