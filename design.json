{
  "top": "pevensey_clip",
  "files": [
    "rtl/pc_pkg.sv",
    "rtl/pc_sync.sv",
    "rtl/pc_clock_gate.sv",
    "rtl/pc_sram_128x64.sv",
    "rtl/pc_sram_64x64.sv",
    "rtl/pevensey_clip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tb_pevensey_clip",
    "files": ["tb/tb_pevensey_clip.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pevensey_model/block.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_strip_cycles_per_triangle", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": ["Design of an Efficient Clipping Engine for OpenGL-ES 2.0 Vertex Shaders in 3D Graphics Systems"]}
}
