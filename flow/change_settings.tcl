# ============================================================================
# change_settings.tcl  Settings of the DEPENDENT counter ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The frozen layout is release 1.1's database after its last timing repair,
# before fill. The patch and the chain order come from the Makefile.
set change_start_db  $::env(CHANGE_START_DB)
set change_patch     $::env(CHANGE_PATCH)
set change_chains_in $::env(CHANGE_CHAINS)
set change_prefix    eco_dependent_

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each new register sits beside its partner, on its clock leaf and scan
# enable, and follows it in its scan chain. The DEPENDENT counter pairs bit
# for bit with REDUNDANT, from which it is split.
set change_partners {
    {^u_core_regs\.counter\[6\]\[(\d+)\]} {u_core_regs.counter[3][%s]$_SDFFE_PP0P_}
    {^u_window\.event_dependent}          {u_window.event_redundant$_SDFF_PP0_}
}

# A frozen net with less setup slack than this at the start reaches the new
# loads through a buffer of its own, ps
set change_isolation_slack  100
set change_isolation_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Tie cells for the inputs of the dead gates, one for each 16 inputs within a
# 25 um square
set change_tie_cell   TIELOx1_ASAP7_75t_R
set change_tie_fanout 16
set change_tie_pitch  25.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set change_setup_margin 5
set change_hold_margin  3

# The new registers may take the larger scan flops, as some of release 1.1's
# registers do: the low bits of the new counter drive its carry chain, whose
# 26 levels from synthesis missed the period with the x1 flop's output
# (-6.9 ps at SS after the repair with x1 flops alone). Only the ECO's own
# cells are sized; every cell of the start keeps its master.
set change_register_sizes {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}
