{
  "top": "kowari_dfe",
  "files": [
    "build/kowari_dfe9/rtl/dfe_sync.v",
    "build/kowari_dfe9/rtl/dfe_reset_sync.v",
    "build/kowari_dfe9/rtl/dfe_clock_gate.v",
    "build/kowari_dfe9/rtl/dfe_sram_2p.v",
    "build/kowari_dfe9/rtl/dfe_ring_wr.v",
    "build/kowari_dfe9/rtl/dfe_ring_rd.v",
    "build/kowari_dfe9/rtl/dfe_regs.v",
    "build/kowari_dfe9/rtl/dfe_sample_lane.v",
    "build/kowari_dfe9/rtl/dfe_symbol_lane.v",
    "build/kowari_dfe9/rtl/dfe_combine.v",
    "build/kowari_dfe9/rtl/dfe_sequencer.v",
    "build/kowari_dfe9/rtl/kowari_dfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_smp",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kowari_dfe_tb",
    "files": [
      "build/kowari_dfe9/tb/kowari_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/kowari_dfe9",
      "tests/cases/kowari_dfe9_clipped"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=tests/cases/kowari_dfe9",
      "+test=qpsk +case_dir=tests/cases/kowari_dfe9",
      "+test=training +case_dir=tests/cases/kowari_dfe9",
      "+test=edges +case_dir=tests/cases/kowari_dfe9",
      "+test=gaps +case_dir=tests/cases/kowari_dfe9",
      "+test=back_to_back +case_dir=tests/cases/kowari_dfe9",
      "+test=reset_core +case_dir=tests/cases/kowari_dfe9",
      "+test=reset_smp +case_dir=tests/cases/kowari_dfe9",
      "+test=overflow +case_dir=tests/cases/kowari_dfe9",
      "+test=idle +case_dir=tests/cases/kowari_dfe9",
      "+test=registers +case_dir=tests/cases/kowari_dfe9",
      "+test=burst_rules +case_dir=tests/cases/kowari_dfe9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kowari_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/kowari_dfe9/flow/config.mk",
    "sdc": [
      "build/kowari_dfe9/constraints/kowari_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
