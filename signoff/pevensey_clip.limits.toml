# ==============================================================================
#  pevensey_clip.limits.toml
#  Sign-off limits of the pevensey-clip hard macro
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 106000                      # twice the planned 53,000

[limits]
ir_drop_pct = 2                     # per rail, at SS

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner   = "SS"
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 1.176                # crossings and rst_n

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
#  Ports, functional mode
# ------------------------------------------------------------------------------

# Abutting neighbors
[[timing.port]]
name     = ["vtx_valid", "vtx_data*", "idx_valid", "idx_data*", "tri_ready"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["vtx_ready", "idx_ready", "tri_valid", "tri_data*"]
modes     = ["func"]
output_ns = [0.0, 0.530]

# Fabric
[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]
load_ff   = 10

# ------------------------------------------------------------------------------
#  Ports, scan shift
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
#  Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_strip_cycles_per_triangle"
max    = 3.0

[[goal]]
figure = "bench_clip_one_plane_cycles"
max    = 64

# ------------------------------------------------------------------------------
#  Outline fixed at RTL freeze
# ------------------------------------------------------------------------------

# 196.452 x 130.950 um, aspect 1.5, sized for a 53% start
[[goal]]
figure = "die_area_um2"
max    = 25725.4
