{
  "top": "attn_head",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_sram_256x64.sv",
    "rtl/attn_ring.sv",
    "rtl/attn_score.sv",
    "rtl/attn_softmax.sv",
    "rtl/attn_value.sv",
    "rtl/attn_drain.sv",
    "rtl/attn_head.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "rtl/attn_ahb_regs.sv",
      "rtl/attn_core_regs.sv",
      "rtl/attn_divider.sv",
      "rtl/attn_engine.sv",
      "rtl/attn_load_bus.sv",
      "rtl/attn_normalizer.sv",
      "rtl/attn_reset_sync.sv",
      "rtl/attn_sequencer.sv",
      "rtl/attn_sram_256x32.sv",
      "rtl/attn_sram_64x256.sv",
      "rtl/attn_stream_in.sv",
      "rtl/attn_stream_out.sv",
      "rtl/attn_sync.sv",
      "tb/attn_tb_pkg.sv",
      "tb/attn_tb_ahb_master.sv",
      "tb/attn_tb_ahb_monitor.sv",
      "tb/attn_tb_axis_monitor.sv",
      "tb/attn_tb_source.sv",
      "tb/attn_tb_sink.sv",
      "tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_head0",
    "plusargs": [
      "+test=workload",
      "+test=reset_pass +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/attn_head_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
