{
  "top": "vdb_top",
  "files": [
    "rtl/vdb_pkg.sv",
    "rtl/vdb_h3_pkg.sv",
    "rtl/vdb_axil_slave.sv",
    "rtl/vdb_clock_gate.sv",
    "rtl/vdb_dispatch.sv",
    "rtl/vdb_egress_fifo.sv",
    "rtl/vdb_h3_hash.sv",
    "rtl/vdb_ingress.sv",
    "rtl/vdb_part_fifo.sv",
    "rtl/vdb_part_insert.sv",
    "rtl/vdb_part_lookup.sv",
    "rtl/vdb_part_pending.sv",
    "rtl/vdb_part_stash.sv",
    "rtl/vdb_part_valid_store.sv",
    "rtl/vdb_part_way_compare.sv",
    "rtl/vdb_partition.sv",
    "rtl/vdb_queue.sv",
    "rtl/vdb_regfile_128x64.sv",
    "rtl/vdb_reorder.sv",
    "rtl/vdb_reset_tree.sv",
    "rtl/vdb_response_buffer.sv",
    "rtl/vdb_retire.sv",
    "rtl/vdb_spine_stage.sv",
    "rtl/vdb_sram_256x128.sv",
    "rtl/vdb_stat_counters.sv",
    "rtl/vdb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vdb_tb",
    "files": [
      "tb/vdb_tb_pkg.sv",
      "tb/vdb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both +seed=3",
      "+test=pending",
      "+test=chains",
      "+test=overflow",
      "+test=overflow_retry",
      "+test=random +seed=1",
      "+test=sustained_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdb_model.py",
  "macros": [
    "vdb_partition",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vdb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
