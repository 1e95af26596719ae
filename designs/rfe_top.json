{
  "top": "rfe_top",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe_sync.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_fft_twiddle_rom.sv",
    "rtl/rfe_fft_twiddle_mult.sv",
    "rtl/rfe_fft_bf2i_ram.sv",
    "rtl/rfe_fft_bf2i.sv",
    "rtl/rfe_fft_bf2ii.sv",
    "rtl/rfe_delay_ram.sv",
    "rtl/rfe_fft_engine.sv",
    "rtl/rfe_window.sv",
    "rtl/rfe_output_scale.sv",
    "rtl/rfe_range_pack.sv",
    "rtl/rfe_ct_bank.sv",
    "rtl/rfe_ct_buffer.sv",
    "rtl/rfe_magnitude.sv",
    "rtl/rfe_reorder.sv",
    "rtl/rfe_ring_node.sv",
    "rtl/rfe_channel_regs.sv",
    "rtl/rfe_channel.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_reset_ctrl.sv",
    "rtl/rfe_lane_fifo.sv",
    "rtl/rfe_deskew.sv",
    "rtl/rfe_lane_front.sv",
    "rtl/rfe_top_regs.sv",
    "rtl/rfe_window_table.sv",
    "rtl/rfe_group_stage.sv",
    "rtl/rfe_sequencer.sv",
    "rtl/rfe_spine_cmd.sv",
    "rtl/rfe_spine_mag.sv",
    "rtl/rfe_band_decision.sv",
    "rtl/rfe_readout.sv",
    "rtl/rfe_out_fifo.sv",
    "rtl/rfe_east_port.sv",
    "rtl/rfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_a_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "lane_b_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_a_rst_n",
      "active": "low"
    },
    {
      "port": "lane_b_rst_n",
      "active": "low"
    },
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload/*.hex",
      "tests/cases/config_b/*.hex",
      "tests/cases/ambiguous/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_b",
      "+test=ambiguous",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_ring",
      "+test=skew",
      "+test=ring",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "rfe_channel",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_top/config.mk",
    "sdc": [
      "constraints/rfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimierte Signalverarbeitung fuer Chirp-Sequence-modulierte Kfz-Radarsensoren (F. Roos, 2020)",
      "Bit-accurate model of a digital MSK transceiver (Hanrath, 1999)"
    ]
  }
}
