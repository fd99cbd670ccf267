{
  "top": "dace_top",
  "files": [
    "rtl/dace_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/part_ingress.sv",
    "rtl/part_cfg.sv",
    "rtl/dmrs_gen.sv",
    "rtl/dmrs_descramble.sv",
    "rtl/occ_despread.sv",
    "rtl/est_fir.sv",
    "rtl/grid_delay.sv",
    "rtl/soft_skew.sv",
    "rtl/corr.sv",
    "rtl/joint_solve.sv",
    "rtl/est_bank.sv",
    "rtl/part_egress.sv",
    "rtl/dace_part.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/grid_port.sv",
    "rtl/soft_port.sv",
    "rtl/out_port.sv",
    "rtl/gram_acc.sv",
    "rtl/gram_inv.sv",
    "rtl/inv_bcast.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_bus.sv",
    "rtl/dace_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dace_tb",
    "files": [
      "tb/dace_ref_pkg.sv",
      "tb/dace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cfg",
      "+test=soft_leads",
      "+test=corner_data",
      "+test=status",
      "+test=pivots",
      "+test=solve_schedule",
      "+test=tail_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dace_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "dace_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dace_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
