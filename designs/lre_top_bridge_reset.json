{
  "top": "lre_top",
  "files": [
    "build/eco/bridge_reset/tree/rtl/common/lre_clock_gate.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_reset_sync.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_rf_128x64.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_sram_256x128.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_sram_256x256.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_sram_256x64.sv",
    "build/eco/bridge_reset/tree/rtl/common/lre_sync.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_base_rx.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_candidate_list.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_hap_tx.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_hash_lane.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_node_bank.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_part_ctrl.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_partition.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_search.sv",
    "build/eco/bridge_reset/tree/rtl/part/lre_xbar.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_apb_bridge.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_dispatch.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_intake.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_merge.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_read_store.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_regs.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_reset_pipe.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_stream_slice.sv",
    "build/eco/bridge_reset/tree/rtl/top/lre_top.sv"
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
    "files": ["build/eco/bridge_reset/tree/tb/lre_top_tb.sv"],
    "inc": [],
    "data": ["build/eco/bridge_reset/tree/tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=bubbles +seed=2 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=bucket_pair +seed=3 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=reference +seed=4 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=reprogram +seed=5 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=cycles +seed=6 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=masked +seed=7 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=table_full +seed=8 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=resets +seed=9 +cases=build/eco/bridge_reset/tree/tests/cases",
      "+test=registers +seed=10 +cases=build/eco/bridge_reset/tree/tests/cases"
    ]
  },
  "spec": "build/eco/bridge_reset/tree/doc/plan.rst",
  "model": "build/eco/bridge_reset/tree/model/lre_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "lre_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lre_top.sdc"]},
  "goal": {"figure": "bench_kmer_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
