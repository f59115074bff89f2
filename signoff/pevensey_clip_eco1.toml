# ==============================================================================
#  pevensey_clip_eco1.toml
#  Sign-off configuration of ECO 1, cull mode 3
# ==============================================================================

include = "signoff/pevensey_clip.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/pevensey_clip.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen start: release 1.2's routed database
# ------------------------------------------------------------------------------

# The start is the DEF that the finish stage writes beside the database, since
# the sign-off's reader takes an older database schema than the router writes.

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the new cells take the sites of fillers, which the comparison does not count as cells"

# The gate-level patch adds 9 cells and changes the pins of 36 nets. The
# router may also reroute a neighbour of a new cell, so twice that many nets
# are allowed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 9

[[goal]]
figure = "nets_rerouted"
max    = 72

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
#  Scan ports in functional mode
# ------------------------------------------------------------------------------

# The scan ports keep the budgets of their clock's neighbors in functional
# mode, so that the chain ends stay timed there.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

# ------------------------------------------------------------------------------
#  SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_commit_send.commit_request", "u_ahb.u_snapshot_receive.snapshot_ack"]
reason = "commit request and snapshot acknowledge, hclk to clk, four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_commit_apply.commit_ack", "u_ahb.u_snapshot_send.snapshot_request"]
reason = "commit acknowledge and snapshot request, clk to hclk, four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.q"]
reason = "core reset status shown on the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_commit_send.held_viewport", "u_ahb.u_commit_send.held_guard",
          "u_ahb.u_commit_send.held_cull", "u_ahb.u_commit_send.held_clear_errors"]
reason = "held configuration, stable from the commit request until its acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_snapshot_send.held_counters", "u_ahb.u_snapshot_send.held_errors",
          "u_ahb.u_snapshot_send.held_status"]
reason = "held snapshot, stable from the snapshot request until its acknowledge falls"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone, and treats SEQ and NONSEQ alike"
