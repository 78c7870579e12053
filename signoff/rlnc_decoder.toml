# ============================================================================
# rlnc_decoder.toml  Sign-off configuration of the decoder partition
# ============================================================================

include = "signoff/rlnc_decoder.limits.toml"
design = "design.json"

# The flow's build folder and the layout judged; -D flow=DIR takes another
# build, and -D layout=build/flow/place points the netlist checks at the
# placed design before routing exists.
[vars]
flow   = "build/flow"
layout = "build/flow/final"

[files]
synth = "$flow/synth/rlnc_decoder.v"
def   = "$layout/rlnc_decoder.def"
gds   = "$layout/rlnc_decoder.gds"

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
sdc  = ["constraints/rlnc_decoder.func.sdc"]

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
