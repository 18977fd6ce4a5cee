# ============================================================================
# sarez_scc_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = "signoff/sarez_scc.limits.toml"
design  = "build/eco/design.json"

# make eco-rtl writes build/eco/design.json, which names the patched RTL and
# bench under build/eco/. The modes, macro, scan, crossings and structure
# entries are those of sarez_scc.toml and must be kept equal to them.

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# make eco builds these from the base revision's final database (flow/eco.mk).
# The synthesised netlist is the patched RTL's, so equiv proves the ECO.
[files]
synth = "build/eco/synth/sarez_scc.v"
odb   = "build/eco/final/sarez_scc.odb"
gds   = "build/eco/final/sarez_scc.gds"

# ----------------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------------
# The specification freezes macros, pins, grid, clock tree and latency. Ports,
# pin shapes and order, the outline and the clock tree are compared here, and
# TopMetal1 with its vias, which carries only the grid. Standard-cell
# placement is not kept: the dead gates that the ECO removes would count
# against it. scripts/check_eco.tcl (make eco-checks) shows that no base cell
# moved, that every supply wire is the base's, and that the latency stays 23.
[frozen]
start  = "build/final/sarez_scc.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_grade_luma_gain.term_7[23]$_DFF_P_"]
reason = "u_grade_luma_gain.term_7[23] is a new stage-7 flop of the rounding (its bit of the slope product was unused in the base revision, so synthesis dropped it); it is a new sink on an existing leaf of its own tile, and no clock cell is added, moved or resized"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 250

[[goal]]
figure = "eco_latency_cycles"
value  = "bench_max_latency_cycles"
min    = 23
max    = 23

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sarez_scc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarez_scc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode routes each reset port straight to its domain, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_pix_reset.sync_stage"]
modes  = ["func"]
reason = "asynchronous pixel reset, sampled on both edges by the three-flop reset synchronizer, whose last stage is the internal reset and whose second stage the early copy"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync_stage"]
modes  = ["func"]
reason = "asynchronous ring reset, sampled on both edges by the three-flop reset synchronizer, whose last stage is the internal reset and whose second stage the early copy"

[[crossing]]
scheme = "synchroniser"
from   = ["pix_rst_n"]
to     = ["u_pix_reset_seen.first_stage"]
modes  = ["func"]
reason = "the level of the pixel reset port, sampled in the ring domain for the pixel-side-in-reset status and the FIFO clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.write_pointer", "u_command_fifo.read_pointer", "u_command_fifo.clearing", "u_table_port.response_request", "u_ring_node.response_acknowledge", "u_table_port.live_bank", "u_table_port.reset_flag"]
reason = "Gray-coded FIFO pointers, the stretched FIFO clear, the four-phase read-back request and acknowledge, and the quasi-static live-bank and pixel-reset status bits"

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.storage"]
reason = "FIFO words, written in the ring domain and read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_table_port.response_data", "u_table_port.response_tag"]
reason = "read-back word and tag, held from before the request rises until the acknowledge returns, and taken only after the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "output bits 31:30 carry no pixel data and are 0 by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "input bits 31:30 carry no pixel data and are ignored by the interface specification"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ring domain to the pixel domain, open while the launching clock is low"
