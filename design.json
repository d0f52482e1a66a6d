{
  "top": "dcn_top",
  "files": [
    "rtl/dcn_pkg.sv",
    "rtl/dcn_reset_sync.sv",
    "rtl/dcn_clock_gate.sv",
    "rtl/dcn_sram_256x32.sv",
    "rtl/dcn_sram_256x128.sv",
    "rtl/dcn_sram_128x64.sv",
    "rtl/dcn_regfile_64x64.sv",
    "rtl/dcn_tap_decode.sv",
    "rtl/dcn_window_banks.sv",
    "rtl/dcn_crossbar.sv",
    "rtl/dcn_carry_save.sv",
    "rtl/dcn_interpolator.sv",
    "rtl/dcn_channel_mac.sv",
    "rtl/dcn_sampler.sv",
    "rtl/dcn_reset_control.sv",
    "rtl/dcn_axi_slave.sv",
    "rtl/dcn_registers.sv",
    "rtl/dcn_stream_intake.sv",
    "rtl/dcn_window_writer.sv",
    "rtl/dcn_position_counter.sv",
    "rtl/dcn_offset_head.sv",
    "rtl/dcn_tap_sequencer.sv",
    "rtl/dcn_weight_store.sv",
    "rtl/dcn_partial_adder.sv",
    "rtl/dcn_requantizer.sv",
    "rtl/dcn_output_buffer.sv",
    "rtl/dcn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcn_tb",
    "files": [
      "tb/dcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=backpressure",
      "+test=edges",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=3",
      "+test=reset_axi",
      "+test=reset_phase",
      "+test=strips",
      "+test=remainders"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcn_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "dcn_sampler"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcn_top/config.mk",
    "sdc": [
      "constraints/dcn_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
