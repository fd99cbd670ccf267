{
  "top": "dace_part",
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
    "rtl/dace_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dace_tb",
    "files": [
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
      "rtl/dace_top.sv",
      "tb/dace_ref_pkg.sv",
      "tb/dace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=cfg",
      "+test=corner_data",
      "+test=soft_leads",
      "+test=apb_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dace_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dace_part.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
