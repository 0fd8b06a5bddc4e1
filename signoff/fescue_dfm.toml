# ==============================================================================
# fescue_dfm.toml : sign-off configuration of the Fescue-DFM block
# ==============================================================================

include = "signoff/fescue_dfm.limits.toml"
design  = "design.json"

[files]
synth = "build/fescue_dfm/1_synth.v"
def   = "build/fescue_dfm/7_final.def"
gds   = "build/fescue_dfm/fescue_dfm.gds"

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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into 16 chains after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The register names below follow the unit hierarchy of the specification and
# are provisional until the RTL of every unit is in place.

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset enters only the two-stage synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "the APB reset enters only the two-stage synchronizer u_apb_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses both synchronizers, and the resets are held inactive while the chains shift"

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.commit_request_q", "u_apb_registers.commit_ack_q"]
reason = "four-phase commit handshake, each direction through a two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.base_request_q", "u_apb_registers.base_ack_q"]
reason = "four-phase baseline handshake, each direction through a two-stage sync_bit"

# Events and the core-in-reset flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.event_toggle_q", "u_apb_registers.event_ack_q"]
stages = 3
reason = "event toggles reach the APB side through three stages, one more than the core-in-reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.rst_sync_n"]
reason = "the core-in-reset flag reaches the APB side through a two-stage sync_bit"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.commit_payload_q"]
reason = "configuration payload, held from the commit request until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.base_payload_q"]
reason = "baseline index, write data and command, held from the request until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.base_rdata_q"]
reason = "baseline read data, held by the core from its acknowledge until the request drops"
