{
  "top": "loughrea_brc",
  "files": [
    "build/eco/out_clip/src/rtl/brc_pkg.sv",
    "build/eco/out_clip/src/rtl/brc_cos_table_pkg.sv",
    "build/eco/out_clip/src/rtl/brc_xover_coef_pkg.sv",
    "build/eco/out_clip/src/rtl/brc_cfg_cross.sv",
    "build/eco/out_clip/src/rtl/brc_clock_gate.sv",
    "build/eco/out_clip/src/rtl/brc_delay.sv",
    "build/eco/out_clip/src/rtl/brc_ebuf.sv",
    "build/eco/out_clip/src/rtl/brc_farrow.sv",
    "build/eco/out_clip/src/rtl/brc_merge.sv",
    "build/eco/out_clip/src/rtl/brc_mix.sv",
    "build/eco/out_clip/src/rtl/brc_phase.sv",
    "build/eco/out_clip/src/rtl/brc_ram_128x64.sv",
    "build/eco/out_clip/src/rtl/brc_ram_32x46.sv",
    "build/eco/out_clip/src/rtl/brc_ram_64x64.sv",
    "build/eco/out_clip/src/rtl/brc_resampler.sv",
    "build/eco/out_clip/src/rtl/brc_reset_sync.sv",
    "build/eco/out_clip/src/rtl/brc_ring.sv",
    "build/eco/out_clip/src/rtl/brc_rx.sv",
    "build/eco/out_clip/src/rtl/brc_snapshot.sv",
    "build/eco/out_clip/src/rtl/brc_sync.sv",
    "build/eco/out_clip/src/rtl/brc_timebase.sv",
    "build/eco/out_clip/src/rtl/brc_window.sv",
    "build/eco/out_clip/src/rtl/brc_xover.sv",
    "build/eco/out_clip/src/rtl/loughrea_brc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fclk_a",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "fclk_b",
      "period_ns": 1.951,
      "target_ns": 1.951
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loughrea_brc_tb",
    "files": [
      "build/eco/out_clip/src/tb/brc_ref_pkg.sv",
      "build/eco/out_clip/src/tb/loughrea_brc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=apply",
      "+test=delay",
      "+test=snapshot",
      "+test=resets,out_clip",
      "+test=domain_resets",
      "+test=buffer_faults",
      "+test=rates",
      "+test=offset",
      "+test=arm_near",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/out_clip/src/model/brc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/loughrea_brc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Configurable Sampling Rate Converter for All-Digital 4G Transmitters"
    ]
  }
}
