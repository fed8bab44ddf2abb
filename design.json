{
  "top": "loughrea_brc",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_cos_table_pkg.sv",
    "rtl/brc_xover_coef_pkg.sv",
    "rtl/brc_cfg_cross.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_delay.sv",
    "rtl/brc_delay_ram_128x64.sv",
    "rtl/brc_ebuf.sv",
    "rtl/brc_farrow.sv",
    "rtl/brc_merge.sv",
    "rtl/brc_mix.sv",
    "rtl/brc_phase.sv",
    "rtl/brc_ram_128x64.sv",
    "rtl/brc_ram_32x46.sv",
    "rtl/brc_ram_64x64.sv",
    "rtl/brc_resampler.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_ring.sv",
    "rtl/brc_rx.sv",
    "rtl/brc_snapshot.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_timebase.sv",
    "rtl/brc_window.sv",
    "rtl/brc_xover.sv",
    "rtl/loughrea_brc.sv"
  ],
  "inc": [
    "rtl"
  ],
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
      "tb/brc_ref_pkg.sv",
      "tb/loughrea_brc_tb.sv"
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
      "+test=apply,delay_field,delay_field_at_grade",
      "+test=delay,delay_at_grade",
      "+test=snapshot,snapshot_at_grade",
      "+test=resets,out_clip,out_clip_at_grade",
      "+test=cases,domain_resets,domain_resets_at_grade",
      "+test=buffer_faults,release_wait,release_wait_at_grade",
      "+test=rates,phase_mod_load,phase_mod_load_at_grade",
      "+test=arm_near,offset",
      "+test=grade_delay,grade",
      "+test=nco_load_window,nco_load_window_at_grade,nco_hazard,nco_hazard_at_grade"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brc_model.py",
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
