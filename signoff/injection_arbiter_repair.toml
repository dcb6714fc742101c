# =============================================================================
# injection_arbiter_repair.toml    Sign-off of the repaired RTL (release 1.4.1)
# =============================================================================

include = ["signoff/injection_arbiter_compact.limits.toml", "signoff/power_sources_compact.toml"]
name    = "injection_arbiter_repair"
design  = "eco/design_repair.json"

# aclk is clk divided by two outside the block, with its rising edges on
# rising edges of clk, so paths between them are timed as synchronous.
related_clocks = [["aclk", "clk"]]

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

# The repaired RTL as this level synthesizes it, and its layout on the
# compact outline with its spares
[files]
synth = "build/repaired/synth/injection_arbiter.v"
def   = "build/repaired/flow/results/asap7_m7/injection_arbiter/spares/6_final.def"
gds   = "build/repaired/flow/results/asap7_m7/injection_arbiter/spares/6_final.gds"

# The seven-layer stack is derived from the kit at build time.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The kit's model of this macro has other ports, so the project supplies one.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en and test_mode are low in functional use"

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core_reset.early.early_stage"]
modes  = ["func"]
reason = "the early stage of the core reset clears the req_ready registers alone, one edge before the synchronized reset takes effect, so that no port takes a transfer at the edge at which the reset takes effect; its output has a whole clk period to resolve before the req_ready registers take it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "in test mode the synchronized resets are held off, and the pins reach only the synchronizers' own stages"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between aclk and clk registers"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always zero"

[[allow]]
what   = "unread_input"
names  = [
  "feedback_data[17]", "feedback_data[18]", "feedback_data[19]", "feedback_data[20]", "feedback_data[21]", "feedback_data[22]", "feedback_data[23]",
  "feedback_data[41]", "feedback_data[42]", "feedback_data[43]", "feedback_data[44]", "feedback_data[45]", "feedback_data[46]", "feedback_data[47]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "reserved bits of the two feedback messages, and write data bits that no register holds"

# -----------------------------------------------------------------------------
# Ports and pin order against release 1.4
# -----------------------------------------------------------------------------

# A new layout of release 1.4's outline: placement and clock tree are new,
# and the ports and their edge and order along each edge are release 1.4's.
[frozen]
start  = "build/compact/flow/results/asap7_m7/injection_arbiter/spares/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the repaired layout keeps release 1.4's ports and pin order for the top"
