{
  "top": "pevensey_clip",
  "files": [
    "rtl/pc_pkg.sv",
    "rtl/pc_ahb_regs.sv",
    "rtl/pc_assembler.sv",
    "rtl/pc_clip_engine.sv",
    "rtl/pc_clip_outcodes.sv",
    "rtl/pc_clip_scale.sv",
    "rtl/pc_clip_slot.sv",
    "rtl/pc_clip_snap.sv",
    "rtl/pc_clock_gate.sv",
    "rtl/pc_commit_apply.sv",
    "rtl/pc_commit_send.sv",
    "rtl/pc_cull.sv",
    "rtl/pc_event_counters.sv",
    "rtl/pc_exec_core.sv",
    "rtl/pc_fma_adder.sv",
    "rtl/pc_fma_lane.sv",
    "rtl/pc_fma_multiplier.sv",
    "rtl/pc_fma_normalizer.sv",
    "rtl/pc_guard_exponent.sv",
    "rtl/pc_index_queue.sv",
    "rtl/pc_order_buffer.sv",
    "rtl/pc_recip.sv",
    "rtl/pc_recip_table.sv",
    "rtl/pc_regfile.sv",
    "rtl/pc_snap.sv",
    "rtl/pc_snapshot_receive.sv",
    "rtl/pc_snapshot_send.sv",
    "rtl/pc_sram_128x64.sv",
    "rtl/pc_sram_64x64.sv",
    "rtl/pc_sync.sv",
    "rtl/pc_vertex_classify.sv",
    "rtl/pc_vertex_stage.sv",
    "rtl/pc_vertex_store.sv",
    "rtl/pevensey_clip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_pevensey_clip",
    "files": [
      "tb/tb_pevensey_clip.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clip_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ahb",
      "+test=errors",
      "+test=ordering",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=review",
      "+test=powerup",
      "+test=cull_all"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pevensey_model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_cycles_per_triangle",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of an Efficient Clipping Engine for OpenGL-ES 2.0 Vertex Shaders in 3D Graphics Systems"
    ]
  }
}
