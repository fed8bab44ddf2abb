{
  "top": "loughrea_brc",
  "files": [
    "build/eco/write_hold/src/rtl/brc_pkg.sv",
    "build/eco/write_hold/src/rtl/brc_cos_table_pkg.sv",
    "build/eco/write_hold/src/rtl/brc_xover_coef_pkg.sv",
    "build/eco/write_hold/src/rtl/brc_cfg_cross.sv",
    "build/eco/write_hold/src/rtl/brc_clock_gate.sv",
    "build/eco/write_hold/src/rtl/brc_delay.sv",
    "build/eco/write_hold/src/rtl/brc_ebuf.sv",
    "build/eco/write_hold/src/rtl/brc_farrow.sv",
    "build/eco/write_hold/src/rtl/brc_merge.sv",
    "build/eco/write_hold/src/rtl/brc_mix.sv",
    "build/eco/write_hold/src/rtl/brc_phase.sv",
    "build/eco/write_hold/src/rtl/brc_ram_128x64.sv",
    "build/eco/write_hold/src/rtl/brc_ram_32x46.sv",
    "build/eco/write_hold/src/rtl/brc_ram_64x64.sv",
    "build/eco/write_hold/src/rtl/brc_resampler.sv",
    "build/eco/write_hold/src/rtl/brc_reset_sync.sv",
    "build/eco/write_hold/src/rtl/brc_ring.sv",
    "build/eco/write_hold/src/rtl/brc_rx.sv",
    "build/eco/write_hold/src/rtl/brc_snapshot.sv",
    "build/eco/write_hold/src/rtl/brc_sync.sv",
    "build/eco/write_hold/src/rtl/brc_timebase.sv",
    "build/eco/write_hold/src/rtl/brc_window.sv",
    "build/eco/write_hold/src/rtl/brc_xover.sv",
    "build/eco/write_hold/src/rtl/loughrea_brc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7273,
      "target_ns": 0.7273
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
      "build/eco/write_hold/src/tb/brc_ref_pkg.sv",
      "build/eco/write_hold/src/tb/loughrea_brc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring,write_hold,write_hold_edges",
      "+test=apply",
      "+test=delay,delay_at_grade",
      "+test=snapshot,snapshot_at_grade",
      "+test=resets,out_clip,out_clip_at_grade",
      "+test=cases,domain_resets,domain_resets_at_grade",
      "+test=buffer_faults",
      "+test=rates",
      "+test=offset",
      "+test=arm_near",
      "+test=grade_delay,grade"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/write_hold/src/model/brc_model.py",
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
