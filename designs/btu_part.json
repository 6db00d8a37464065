{
  "top": "btu_part",
  "files": [
    "rtl/btu_pkg.sv",
    "rtl/btu_part*.sv",
    "rtl/btu_core_*.sv",
    "rtl/btu_sram_sp256x64.sv",
    "rtl/btu_icg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "btu_part_tb",
    "files": ["tb/btu_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases/part/*.hex"],
    "seconds": 1,
    "plusargs": [
      "+test=table",
      "+test=angle",
      "+test=dihedral",
      "+test=workload",
      "+test=credits",
      "+test=kinds",
      "+test=reset",
      "+test=degenerate",
      "+test=collinear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btu_term.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/btu_part/config.mk",
    "sdc": ["sdc/btu_part_func.sdc"]
  },
  "goal": {"figure": "bench_part_angle_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
