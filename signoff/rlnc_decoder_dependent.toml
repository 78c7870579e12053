# ============================================================================
# rlnc_decoder_dependent.toml  Sign-off of release 1.2, the DEPENDENT ECO
# ============================================================================

include = "signoff/rlnc_decoder.limits.toml"
name    = "rlnc_decoder_dependent"
design  = "build/dependent/src/design.json"

# The ECO's build folder, the layout judged and release 1.1's layout, from
# which the ECO starts
[vars]
flow   = "build/dependent/flow"
layout = "build/dependent/flow/final"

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

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from release 1.1's routed database (its ECO stage, before
# fill), written as DEF by make change-start. Every cell of it keeps its
# place, and its clock tree keeps its cells, places and sinks; the new
# counter's registers are the only sinks added.
[frozen]
start = "$flow/start/rlnc_decoder.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_core_regs.counter[6][0]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][1]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][2]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][3]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][4]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][5]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][6]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][7]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][8]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][9]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][10]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][11]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][12]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][13]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][14]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][15]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][16]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][17]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][18]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][19]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][20]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][21]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][22]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][23]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][24]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][25]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][26]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][27]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][28]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][29]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][30]$_SDFFE_PP0P_",
    "u_core_regs.counter[6][31]$_SDFFE_PP0P_",
    "u_window.event_dependent$_SDFF_PP0_",
]
reason = "the 32 flops of the DEPENDENT counter and the window's dependent-drop flag are new registers, each hung on the clock leaf of its REDUNDANT twin (counter 3 and the redundant-drop flag), so they are the tree's only new sinks"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The ECO's targets against release 1.1 (run signoff_fifth), as the design
# specification derives them in its section on the ECO.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "nets_rerouted"
max    = 1000

[[goal]]
figure = "setup_slack_ns"
min    = 0.0116

[[goal]]
figure = "hold_slack_ns"
min    = 0.0028

[[goal]]
figure = "ir_drop_pct"
max    = 0.73

[[goal]]
figure = "power_mw"
max    = 118.9
