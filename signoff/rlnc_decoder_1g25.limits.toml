# rlnc_decoder_1g25: the specification's limits for the 1.25 GHz speed grade
# of the RLNC decoder partition, a drop-in for the same outline and pins

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned size of about 80,000 placed instances
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.2

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# core_clk at 1.25 GHz, the same uncertainties as the 1.11 GHz design
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# ingress from the outer FEC decoder, 65% of the period as at 1.11 GHz
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# egress to the packet switch, 40% of the period as at 1.11 GHz
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register ring, timed on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan ports in functional mode, timed against the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# core clock and reset pins
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift, at 45% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# one systematic packet every 69 cycles, in and out (148 Gb/s of payload)
[[goal]]
figure = "bench_packet_cycles"
max = 69.0

# first egress beat within 8 cycles of the last ingress beat
[[goal]]
figure = "bench_release_latency_cycles"
max = 8.0

# the outline of the 1.11 GHz design, whose die the grade replaces in place
[[goal]]
figure = "die_area_um2"
max = 61250.0
