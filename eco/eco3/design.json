{
  "top": "pevensey_clip",
  "files": [
    "build/eco3/src/rtl/pc_pkg.sv",
    "build/eco3/src/rtl/pc_ahb_regs.sv",
    "build/eco3/src/rtl/pc_assembler.sv",
    "build/eco3/src/rtl/pc_clip_engine.sv",
    "build/eco3/src/rtl/pc_clip_outcodes.sv",
    "build/eco3/src/rtl/pc_clip_scale.sv",
    "build/eco3/src/rtl/pc_clip_slot.sv",
    "build/eco3/src/rtl/pc_clip_snap.sv",
    "build/eco3/src/rtl/pc_clock_gate.sv",
    "build/eco3/src/rtl/pc_commit_apply.sv",
    "build/eco3/src/rtl/pc_commit_send.sv",
    "build/eco3/src/rtl/pc_cull.sv",
    "build/eco3/src/rtl/pc_event_counters.sv",
    "build/eco3/src/rtl/pc_exec_core.sv",
    "build/eco3/src/rtl/pc_fma_adder.sv",
    "build/eco3/src/rtl/pc_fma_lane.sv",
    "build/eco3/src/rtl/pc_fma_multiplier.sv",
    "build/eco3/src/rtl/pc_fma_normalizer.sv",
    "build/eco3/src/rtl/pc_guard_exponent.sv",
    "build/eco3/src/rtl/pc_index_queue.sv",
    "build/eco3/src/rtl/pc_order_buffer.sv",
    "build/eco3/src/rtl/pc_recip.sv",
    "build/eco3/src/rtl/pc_recip_table.sv",
    "build/eco3/src/rtl/pc_regfile.sv",
    "build/eco3/src/rtl/pc_snap.sv",
    "build/eco3/src/rtl/pc_snapshot_receive.sv",
    "build/eco3/src/rtl/pc_snapshot_send.sv",
    "build/eco3/src/rtl/pc_sram_128x64.sv",
    "build/eco3/src/rtl/pc_sram_64x64.sv",
    "build/eco3/src/rtl/pc_sync.sv",
    "build/eco3/src/rtl/pc_vertex_classify.sv",
    "build/eco3/src/rtl/pc_vertex_stage.sv",
    "build/eco3/src/rtl/pc_vertex_store.sv",
    "build/eco3/src/rtl/pevensey_clip.sv"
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
      "build/eco3/src/tb/tb_pevensey_clip.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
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
      "+test=keep_uncovered"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/src/model/pevensey_model/block.py",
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
