# ============================================================================
# sarez_scc.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/sarez_scc.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/sarez_scc.v"
odb   = "build/final/sarez_scc.odb"
gds   = "build/final/sarez_scc.gds"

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
