# ============================================================================
# rlnc_decoder_1g25.func.sdc  Functional mode constraints of the 1.25 GHz
# grade, ps and fF
# ============================================================================

# The same constraints as release 1.1's functional mode, with core_clk at
# 800 ps and the port budgets at the same shares of the period: ingress 65%
# (520 ps), egress 40% (320 ps) and scan 45% (360 ps). Shift mode is release
# 1.1's, whose 10 ns shift clock the grade keeps.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 800   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/rlnc_decoder.common.sdc

# The resets' wires are bounded to one core period, here 800 ps, in place of
# the 900 ps of the common file.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# ring_clk and core_clk crossing
# ----------------------------------------------------------------------------

# Register traffic crosses by a four-phase request and acknowledge: request and
# acknowledge enter two-flop synchronizers, and the address, write data and
# read data they qualify are held stable meanwhile. The two clocks have no phase
# relation, so hold is not checked and the wire delay is bounded to one core
# period, which keeps the held data settled before the synchronized strobe.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ingress
set_input_delay  {*}$core_outside -max 520 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_outside -min 0   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 520 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# egress
set_input_delay  {*}$core_outside -max 320 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 320 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0   [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# scan, 45% of the core period
set_input_delay  {*}$core_outside -max 360 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_data[*] ring_out_valid}]
