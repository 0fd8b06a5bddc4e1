# ==============================================================================
# fescue_dfm.block.toml : sign-off settings of the block
# ==============================================================================

# The block's macros, modes, port budgets, scan, structure and crossings.
# fescue_dfm.views.toml adds the design, files and views, and each top file
# its DRC rules and name.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Nine line-buffer and baseline SRAMs and two tile-sum SRAMs, all from the kit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# Scan ports, idle in functional mode and at a fifth of the period in shift.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name      = ["pix_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.1]

[[timing.port]]
name      = ["rec_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]

# Scan capture: every port at the scan ports' budget, a fifth of the 40 ns
# period, since the tester drives and strobes them all.
[[timing.port]]
name      = ["scan_en", "rst_n", "presetn", "pix_*", "rec_ready", "apb_psel", "apb_penable",
             "apb_pwrite", "apb_paddr", "apb_pwdata", "scan_in*"]
modes     = ["capture"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["rec_valid", "rec_data", "apb_prdata", "apb_pready", "apb_pslverr", "irq",
             "scan_out*"]
modes     = ["capture"]
output_ns = [0.0, 8.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into 16 chains after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the two low address bits are ignored as the interface document states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Source registers as the flattened netlist names them.

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset enters only the two-stage synchronizer u_core_reset, which asserts it on a clk edge"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "the APB reset clears u_apb_reset at once and is released through its two stages"

# Shift mode only moves the chains and is not searched for crossings, so the
# resets need no entry there.

# In capture, test mode bypasses both synchronizers, and the resets are tester
# inputs timed with the 8 ns port budget against the clock of the flip-flops
# they clear (constraints/capture.sdc).
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["capture"]
reason = "test mode routes rst_n and presetn past their synchronizers; the tester holds them with the port budget, and recovery and removal are timed from the ports"

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.commit_request", "u_apb_registers.commit_acknowledge"]
reason = "four-phase commit handshake, each direction through a two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.base_pending", "u_tile_statistics.base_acknowledge"]
reason = "four-phase baseline handshake, each direction through a two-stage sync_bit"

# Events and the core-in-reset flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.event_request", "u_apb_registers.event_last_seen"]
reason = "each event crosses by a four-phase request and acknowledge through two-stage sync_bit instances"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_last_q"]
reason = "the released core reset reaches the APB side as the core-running flag through u_core_running_sync"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.commit_payload"]
reason = "configuration payload, held from the commit request until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.base_index", "u_apb_registers.base_write_data", "u_apb_registers.base_write", "u_apb_registers.base_read"]
reason = "baseline index, write data and command, held from the request until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_statistics.base_read_data"]
reason = "baseline read data, held by the core from its acknowledge until the request drops, and kept through a core reset"
