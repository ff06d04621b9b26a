{
  "top": "wcmp_engine",
  "files": [
    "rtl/wcmp_pkg.sv",
    "rtl/wcmp_accumulators.sv",
    "rtl/wcmp_activity.sv",
    "rtl/wcmp_apb.sv",
    "rtl/wcmp_bands.sv",
    "rtl/wcmp_clock_gate.sv",
    "rtl/wcmp_counters.sv",
    "rtl/wcmp_crossing.sv",
    "rtl/wcmp_engine.sv",
    "rtl/wcmp_group_visit.sv",
    "rtl/wcmp_hash.sv",
    "rtl/wcmp_hub.sv",
    "rtl/wcmp_lane.sv",
    "rtl/wcmp_live_mask.sv",
    "rtl/wcmp_load_ingress.sv",
    "rtl/wcmp_member_state.sv",
    "rtl/wcmp_multiplier.sv",
    "rtl/wcmp_ram256x64.sv",
    "rtl/wcmp_rebalancer.sv",
    "rtl/wcmp_registers.sv",
    "rtl/wcmp_reset_sync.sv",
    "rtl/wcmp_reset_tree.sv",
    "rtl/wcmp_rf128x64.sv",
    "rtl/wcmp_rf64x64.sv",
    "rtl/wcmp_scale.sv",
    "rtl/wcmp_sequencer.sv",
    "rtl/wcmp_shadow_map.sv",
    "rtl/wcmp_slice.sv",
    "rtl/wcmp_substitute.sv",
    "rtl/wcmp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.671,
      "target_ns": 0.671
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "wcmp_engine_tb",
    "files": [
      "tb/wcmp_tb_pkg.sv",
      "tb/wcmp_tb_clock.sv",
      "tb/wcmp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=move",
      "+test=back_to_back",
      "+test=epoch",
      "+test=average",
      "+test=rebalance",
      "+test=stale",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=protocol",
      "+test=rank"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wcmp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_slice_lookup_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "wcmp_slice",
    "wcmp_rebalancer"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/engine.sdc"
    ]
  }
}
