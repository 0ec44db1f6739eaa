{
  "top": "tm_tile",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_ring_node.sv",
    "rtl/tm_cand_buf.sv",
    "rtl/tm_pair_enum.sv",
    "rtl/tm_fit_lane.sv",
    "rtl/tm_best_select.sv",
    "rtl/tm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tm_core_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/tm_sram.sv",
      "rtl/tm_sync.sv",
      "rtl/tm_reset_sync.sv",
      "rtl/tm_ring_cdc.sv",
      "rtl/tm_tap.sv",
      "rtl/tm_mbist.sv",
      "rtl/tm_seed_intake.sv",
      "rtl/tm_extrap.sv",
      "rtl/tm_sector_index.sv",
      "rtl/tm_hit_loader.sv",
      "rtl/tm_dispatch.sv",
      "rtl/tm_bank.sv",
      "rtl/tm_xbar.sv",
      "rtl/tm_merge.sv",
      "rtl/tm_core.sv",
      "tb/tm_tb_pkg.sv",
      "tb/models/*.sv",
      "tb/tm_tb_ring.sv",
      "tb/tm_tb_tap.sv",
      "tb/tm_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=events",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=random_start",
      "+test=commit",
      "+test=tap",
      "+test=bist_midstream",
      "+test=bist_fault +sram_fault=u_bank_5.g_sram[1]:44:77:1,u_bank_7.g_sram[1]:44:3:1,u_bank_2.g_sram[0]:17:120:0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tm_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Testing fine-grained VLSI arrays with restricted boundary access"
    ]
  }
}
