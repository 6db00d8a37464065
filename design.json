{
  "top": "btu",
  "files": [
    "rtl/btu_pkg.sv",
    "rtl/btu_core_schedule_pkg.sv",
    "rtl/btu.sv",
    "rtl/btu_accum_bank.sv",
    "rtl/btu_core_angle.sv",
    "rtl/btu_core_chain.sv",
    "rtl/btu_core_clamp.sv",
    "rtl/btu_core_cordic.sv",
    "rtl/btu_core_dihedral.sv",
    "rtl/btu_core_front.sv",
    "rtl/btu_core_hermite.sv",
    "rtl/btu_core_hold.sv",
    "rtl/btu_core_issue.sv",
    "rtl/btu_core_lanes.sv",
    "rtl/btu_core_lookup_hold.sv",
    "rtl/btu_core_mul.sv",
    "rtl/btu_core_norm.sv",
    "rtl/btu_core_out.sv",
    "rtl/btu_core_seed.sv",
    "rtl/btu_core_step.sv",
    "rtl/btu_ctrl.sv",
    "rtl/btu_drain.sv",
    "rtl/btu_host.sv",
    "rtl/btu_host_energy.sv",
    "rtl/btu_icg.sv",
    "rtl/btu_link.sv",
    "rtl/btu_part.sv",
    "rtl/btu_part_core.sv",
    "rtl/btu_part_inbuf.sv",
    "rtl/btu_part_outbuf.sv",
    "rtl/btu_part_table.sv",
    "rtl/btu_part_tblwrite.sv",
    "rtl/btu_records.sv",
    "rtl/btu_regif.sv",
    "rtl/btu_results.sv",
    "rtl/btu_ring.sv",
    "rtl/btu_scatter.sv",
    "rtl/btu_sram_rf128x64.sv",
    "rtl/btu_sram_sp256x64.sv",
    "rtl/btu_stream.sv",
    "rtl/btu_stream_dispatch.sv",
    "rtl/btu_stream_gather.sv",
    "rtl/btu_stream_poscache.sv",
    "rtl/btu_stream_skid.sv",
    "rtl/btu_stream_window.sv",
    "rtl/btu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btu_tb",
    "files": [
      "tb/btu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top/credits.hex",
      "tests/cases/top/directed.hex",
      "tests/cases/top/dispatch.hex",
      "tests/cases/top/energy.hex",
      "tests/cases/top/midtraffic.hex",
      "tests/cases/top/mixed.hex",
      "tests/cases/top/random1.hex",
      "tests/cases/top/random2.hex",
      "tests/cases/top/repeats.hex",
      "tests/cases/top/resets.hex",
      "tests/cases/top/sweep.hex",
      "tests/cases/top/workload.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +vectors=random1 +seed=1 +reg_ns=2",
      "+test=random +vectors=random2 +seed=2 +reg_ns=2",
      "+test=mixed +reg_ns=2",
      "+test=energy +reg_ns=2",
      "+test=midtraffic +reg_ns=2",
      "+test=repeats +reg_ns=2",
      "+test=credits +reg_ns=2",
      "+test=resets,drain_resets,drain_resets_next +next_reg_ns=50",
      "+test=sweep +reg_ns=3.3",
      "+test=directed",
      "+test=dispatch +reg_ns=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "btu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btu/config.mk",
    "sdc": [
      "sdc/btu_func.sdc"
    ]
  },
  "goal": {
    "figure": "angle_rate_per_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
