# ==============================================================================
#  pevensey_clip_eco3.toml
#  Sign-off configuration of ECO 3, vtx_ready in reset
# ==============================================================================

include = "signoff/pevensey_clip.limits.toml"
design  = "eco/eco3/design.json"

[files]
synth = "build/eco3/synth/pevensey_clip.v"
def   = "build/eco3/flow/final.def"
gds   = "build/eco3/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen start: release 1.5's routed layout
# ------------------------------------------------------------------------------

# The start is ECO 2's final DEF, which make rebuilds from release 1.4's layout.
[frozen]
start  = "build/eco/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]

# The mapped patch (eco/eco3/spare_assignment.tsv, build/eco3/patch/patch.rpt)
# uses one spare AND2 and adds or removes pins on 4 nets: the new net from the
# ready's inverter, the ready net that the spare now drives, the reset net
# that it joins and the spare's tie net. Every other net's wiring is held.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4

# The spare assignment and the register's new name are generated from release
# 1.5's layout and ECO 3's synthesis, and committed.
[[rebuilt]]
committed = "eco/eco3/spare_assignment.tsv"
built     = "build/eco3/patch/spare_assignment.tsv"

[[rebuilt]]
committed = "eco/eco3/renames.tsv"
built     = "build/eco3/patch/renames.tsv"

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

# Four registers of the patch are spare flip-flops off the chains, with SE and
# SI tied low: spare_80_flop (u_ahb.cull[3]), spare_71_flop
# (u_ahb.u_commit_send.held_cull[3]), spare_61_flop
# (u_ahb.u_commit_apply.cull[3]) and spare_64_flop
# (u_ahb.u_commit_apply.active_config[9]). Scan neither loads nor observes
# them, so the stuck-at faults from the write of CULL[3] to the keep term of
# the cull are left to functional test.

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

# The held keep bit is a spare flip-flop whose D recirculates while the held
# copy's clock gate is shut, and the core capture selects it with the gate's
# enable, which follows the request synchronizer.
[[crossing]]
scheme = "qualified"
from   = ["spare_71_flop"]
modes  = ["func"]
reason = "held keep bit (CULL[3]) on a spare flop, stable from the commit request until its acknowledge falls"

# In shift mode the spare flops keep their functional D paths while the scan
# flops shift, so the held bit still reaches the capture spare, whose select
# then comes from a request synchronizer that is shifting on a chain.
[[crossing]]
scheme = "other"
from   = ["spare_71_flop"]
modes  = ["shift"]
reason = "shift mode: the capture spare takes the held bit under a select driven from shifting scan flops; its state is not observed by scan, and functional mode is judged by the qualified entry"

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
