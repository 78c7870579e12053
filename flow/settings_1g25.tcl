# ============================================================================
# settings_1g25.tcl  Layout settings of the 1.25 GHz grade (release 1.3)
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_SETTINGS names this file. Only
# what differs from release 1.1 is set again; the outline, pin order, macro
# places, power grid and scan plan are release 1.1's. The design
# specification's section on the grade gives the reasons.

# core_clk at 800 ps, ports at the same shares of the period
set func_sdc    constraints/rlnc_decoder_1g25.func.sdc

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The tree sizing resized a load of the root buffer, and the ECO's routing
# of the root net then delayed every register by about 12 ps (mean insertion
# delay 325.5 ps sized, 337.2 ps routed, run grade_second). The root, its
# loads and theirs keep their sizes, so the trunk keeps its wires.
set clock_balance_keep_levels 3

# On the routed tree the east branch under clkbuf_4_11_0 (the egress and the
# east of the engine) arrives 10 to 13 ps before the mean at SS, so the
# egress group sat at -9.7 ps and the spread at 31.6 ps once the sizing
# search had stopped: several leaves share the earliest latency, and no
# single step lowers it. Its two sub-trunk buffers are given smaller sizes
# first (spread 28.8 ps and egress -1.9 ps in a trial on the ECO database of
# run grade_second). So are two early leaves of the west, one of which
# clocks the ready register of s_axis_tready, a group of its own that sat
# 9.4 to 9.8 ps before the mean at SS (-5.6 ps in a trial with BUFx8).
set clock_balance_presize {
    clkbuf_5_25__f_core_clk BUFx4f_ASAP7_75t_R
    clkbuf_5_23__f_core_clk BUFx8_ASAP7_75t_R
    clkbuf_leaf_10_core_clk BUFx8_ASAP7_75t_R
    clkbuf_leaf_11_core_clk BUFx8_ASAP7_75t_R
}

# With the aim of 6 ps the search stayed on the ready register's offset
# while the spread stayed at 38 ps. An aim of 8 ps lets the spread lead and
# still keeps 2 ps of the +-10 ps target for the ECO's routing.
set clock_balance_offset    8
