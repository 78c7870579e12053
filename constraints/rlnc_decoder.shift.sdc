# ============================================================================
# rlnc_decoder.shift.sdc  Scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins from one 100 MHz timing edge, in phase:
# rising at 0 and falling at 5 ns. The two clocks are therefore synchronous in
# this mode, and the chain links between them, through the lockup latches,
# are timed for setup and hold like any other.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

source constraints/rlnc_decoder.common.sdc

# ----------------------------------------------------------------------------
# ring_clk and core_clk in shift
# ----------------------------------------------------------------------------

# The tester holds scan_en at 1 through every shift cycle, so every scan flop
# captures its scan input and the functional paths between the two clocks,
# which end on D pins, carry nothing in this mode. scan_en itself is left
# free here, so that its own paths to the scan enables and clock gates are
# timed at the budget below. The cells' hold arcs on D hold no scan_en
# condition, so the timer would check them against the in-phase clocks, whose
# trees differ by 130 to 240 ps: their hold checks are cut, and their setup
# stays timed as a bound. Paths that end on a scan input, a scan enable or a
# lockup latch stay timed for both, and so does every path within one clock.
proc functional_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
    }
    return $pins
}
set_false_path -hold -from [get_clocks ring_clk] -to [functional_data_pins core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [functional_data_pins ring_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces, 45% of the shift period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_en scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]

set_input_delay  {*}$core_outside -max 4500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces, 45% of the shift period
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_data[*] ring_out_valid}]
