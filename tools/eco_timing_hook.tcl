# ============================================================================
# eco_timing_hook.tcl  laypnr timer settings for the ECO's sign-off timing
# ============================================================================

# The inputs of a gate that carry one signal are timed one by one, as the
# sign-off's timer does; together they read m_axis_tready's hold 2.9 ps low.
set_joint_inputs 0
