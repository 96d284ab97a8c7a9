{
  "top": "lre_top",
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
    "rtl/part/lre_xbar.sv",
    "rtl/top/lre_apb_bridge.sv",
    "rtl/top/lre_dispatch.sv",
    "rtl/top/lre_intake.sv",
    "rtl/top/lre_merge.sv",
    "rtl/top/lre_read_store.sv",
    "rtl/top/lre_regs.sv",
    "rtl/top/lre_reset_pipe.sv",
    "rtl/top/lre_stream_slice.sv",
    "rtl/top/lre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.87, "target_ns": 0.87},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lre_top_tb",
    "files": ["tb/lre_top_tb.sv"],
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
      "+test=registers +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lre_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "lre_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lre_top.sdc"]},
  "goal": {"figure": "bench_kmer_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
