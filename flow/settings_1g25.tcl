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
# Routing
# ----------------------------------------------------------------------------

# At 800 ps the repair on global routes adds buffers in the bank strip, and
# with a quarter of every layer held back the incremental route after it
# detoured the banks' write-data nets around the overflow (setup -13.5 ps
# before, -128.8 ps after, run grade_first). Holding back a tenth of M4 to
# M7 kept those nets direct (-17.9 ps at global route).
set route_layer_adjustments {M2-M3 0.25 M4-M7 0.10}
