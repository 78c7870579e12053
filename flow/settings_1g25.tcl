# ============================================================================
# settings_1g25.tcl  Layout settings of the 1.25 GHz grade (release 1.3)
# ============================================================================

# Sourced at the end of settings.tcl when FLOW_SETTINGS names this file. Only
# what differs from release 1.1 is set again; the outline, pin order, macro
# places, power grid and scan plan are release 1.1's. The design
# specification's section on the grade gives the reasons.

# core_clk at 800 ps, ports at the same shares of the period
set func_sdc    constraints/rlnc_decoder_1g25.func.sdc
