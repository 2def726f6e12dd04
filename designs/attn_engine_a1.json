{
  "top": "attn_engine",
  "files": [
    "build/attn_engine_a1/rtl/attn_pkg.sv",
    "build/attn_engine_a1/rtl/attn_ahb_regs.sv",
    "build/attn_engine_a1/rtl/attn_clock_gate.sv",
    "build/attn_engine_a1/rtl/attn_core_regs.sv",
    "build/attn_engine_a1/rtl/attn_divider.sv",
    "build/attn_engine_a1/rtl/attn_drain.sv",
    "build/attn_engine_a1/rtl/attn_engine.sv",
    "build/attn_engine_a1/rtl/attn_head.sv",
    "build/attn_engine_a1/rtl/attn_load_bus.sv",
    "build/attn_engine_a1/rtl/attn_normalizer.sv",
    "build/attn_engine_a1/rtl/attn_reset_sync.sv",
    "build/attn_engine_a1/rtl/attn_ring.sv",
    "build/attn_engine_a1/rtl/attn_score.sv",
    "build/attn_engine_a1/rtl/attn_sequencer.sv",
    "build/attn_engine_a1/rtl/attn_softmax.sv",
    "build/attn_engine_a1/rtl/attn_sram_256x32.sv",
    "build/attn_engine_a1/rtl/attn_sram_256x64.sv",
    "build/attn_engine_a1/rtl/attn_sram_64x256.sv",
    "build/attn_engine_a1/rtl/attn_stream_in.sv",
    "build/attn_engine_a1/rtl/attn_stream_out.sv",
    "build/attn_engine_a1/rtl/attn_sync.sv",
    "build/attn_engine_a1/rtl/attn_value.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "build/attn_engine_a1/tb/attn_tb_pkg.sv",
      "build/attn_engine_a1/tb/attn_tb_ahb_master.sv",
      "build/attn_engine_a1/tb/attn_tb_ahb_monitor.sv",
      "build/attn_engine_a1/tb/attn_tb_axis_monitor.sv",
      "build/attn_engine_a1/tb/attn_tb_source.sv",
      "build/attn_engine_a1/tb/attn_tb_sink.sv",
      "build/attn_engine_a1/tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=regs +seed=3 +then=status_reset",
      "+test=reset_core +seed=4",
      "+test=reset_stream +seed=5",
      "+test=reset_fabric +seed=6 +then=status_bus_reset",
      "+test=reset_both +seed=7",
      "+test=malformed +seed=8",
      "+test=masked_low +seed=9",
      "+test=rises +seed=10 +then=reset_latency",
      "+test=extremes +seed=11",
      "+test=reset_pass +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "attn_head",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/attn_engine_a1_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
