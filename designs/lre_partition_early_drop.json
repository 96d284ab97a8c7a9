{
  "top": "lre_partition",
  "files": [
    "build/eco/early_drop/tree/rtl/common/lre_clock_gate.sv",
    "build/eco/early_drop/tree/rtl/common/lre_reset_sync.sv",
    "build/eco/early_drop/tree/rtl/common/lre_rf_128x64.sv",
    "build/eco/early_drop/tree/rtl/common/lre_sram_256x128.sv",
    "build/eco/early_drop/tree/rtl/common/lre_sram_256x256.sv",
    "build/eco/early_drop/tree/rtl/common/lre_sram_256x64.sv",
    "build/eco/early_drop/tree/rtl/common/lre_sync.sv",
    "build/eco/early_drop/tree/rtl/part/lre_base_rx.sv",
    "build/eco/early_drop/tree/rtl/part/lre_candidate_list.sv",
    "build/eco/early_drop/tree/rtl/part/lre_hap_tx.sv",
    "build/eco/early_drop/tree/rtl/part/lre_hash_lane.sv",
    "build/eco/early_drop/tree/rtl/part/lre_node_bank.sv",
    "build/eco/early_drop/tree/rtl/part/lre_part_ctrl.sv",
    "build/eco/early_drop/tree/rtl/part/lre_partition.sv",
    "build/eco/early_drop/tree/rtl/part/lre_search.sv",
    "build/eco/early_drop/tree/rtl/part/lre_xbar.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.87, "target_ns": 0.87}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lre_partition_tb",
    "files": ["build/eco/early_drop/tree/tb/lre_partition_tb.sv"],
    "inc": [],
    "data": ["build/eco/early_drop/tree/tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco/early_drop/tree/tests/cases",
      "+test=bubbles +seed=2 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=bucket_pair +seed=3 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=reference +seed=4 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=reprogram +seed=5 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=cycles +seed=6 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=masked +seed=7 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=table_full +seed=8 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=resets +seed=9 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=registers +seed=10 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=early_drop +seed=13 +gaps=0 +cases=build/eco/early_drop/tree/tests/cases",
      "+test=bank_limit +seed=12 +cases=build/eco/early_drop/tree/tests/cases"
    ]
  },
  "spec": "build/eco/early_drop/tree/doc/plan.rst",
  "model": "build/eco/early_drop/tree/model/lre_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lre_partition.sdc"]},
  "goal": {"figure": "bench_kmer_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
