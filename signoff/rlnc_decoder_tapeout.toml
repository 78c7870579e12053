# ============================================================================
# rlnc_decoder_tapeout.toml  Sign-off of release 1.4, the grade's tape-out
# ============================================================================

include = "signoff/rlnc_decoder_1g25.limits.toml"
name    = "rlnc_decoder_1g25"
design  = "build/dependent/src/design.json"

# Release 1.4 is judged against the grade's locked limits. Its build folder,
# the layout judged, and release 1.3's final layout, whose slot it takes
[vars]
flow    = "build/tapeout/flow"
layout  = "build/tapeout/flow/final"
release = "build/1g25/flow/final"

[files]
synth = "$flow/synth/rlnc_decoder.v"
def   = "$layout/rlnc_decoder.def"
gds   = "$layout/rlnc_decoder.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench runs core_clk at release 1.2's 900 ps unless a run names its
# period, so the workload that gives the grade's power runs at 800 ps.
[power]
workload = "test=workload +period_ns=0.8"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlnc_decoder_1g25.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlnc_decoder.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by placement; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on the launching clock where the scan chain that holds the ring section passes between core_clk and ring_clk"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.ring_request", "u_reg_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the register crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
reason = "the synchronized core reset sets the register crossing's ring-side reset synchronizer asynchronously and is released through its two flops, so the ring side sees every core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_address", "u_reg_cdc.hold_write_data", "u_reg_cdc.read_hold", "u_reg_cdc.unknown_hold"]
reason = "held access and read data, sampled only in the cycle that follows the synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------

# Release 1.4 is laid out anew from synthesis, so only its boundary is held
# to that of release 1.3's final layout.
[frozen]
start  = "$release/rlnc_decoder.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in its slot at the top, so its ports, pin shapes, pin order and outline must be those of release 1.3's final layout"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# At least 10 ps of setup slack at SS, so that the ingress ports keep a
# margin for the top's own wires
[[goal]]
figure = "setup_slack_ns"
min    = 0.010
