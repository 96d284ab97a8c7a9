{
  "top": "lre_partition",
  "files": [
    "rtl/common/lre_clock_gate.sv",
    "rtl/common/lre_reset_sync.sv",
    "rtl/common/lre_rf_128x64.sv",
    "rtl/common/lre_sram_256x128.sv",
    "rtl/common/lre_sram_256x256.sv",
    "rtl/common/lre_sram_256x64.sv",
    "rtl/common/lre_sync.sv",
    "rtl/part/lre_base_rx.sv",
    "rtl/part/lre_candidate_list.sv",
    "rtl/part/lre_hap_tx.sv",
    "rtl/part/lre_hash_lane.sv",
    "rtl/part/lre_node_bank.sv",
    "rtl/part/lre_part_ctrl.sv",
    "rtl/part/lre_partition.sv",
    "rtl/part/lre_search.sv",
    "rtl/part/lre_xbar.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.87, "target_ns": 0.87}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lre_partition_tb",
    "files": ["tb/lre_partition_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bubbles +seed=2",
      "+test=bucket_pair +seed=3",
      "+test=reference +seed=4",
      "+test=reprogram +seed=5",
      "+test=cycles +seed=6",
      "+test=masked +seed=7",
      "+test=table_full +seed=8",
      "+test=resets +seed=9",
      "+test=registers +seed=10",
      "+test=resets +seed=11",
      "+test=bank_limit +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lre_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lre_partition.sdc"]},
  "goal": {"figure": "bench_kmer_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
