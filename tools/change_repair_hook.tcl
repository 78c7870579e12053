# ============================================================================
# change_repair_hook.tcl  Router settings for the ECO's timing repair
# ============================================================================

# Only the ECO's own cells may change, a few hundred in all, so their area
# counts for little against the slack: the repair may spend up to 20% of the
# area on a period's 1%, as its own note advises.
set_opt_config -area_per_period 20

# Its setup repair moves no cell, since every cell of the frozen layout
# stays where it is, and may remap the new cones of logic, such as the new
# counter's carry chain.
set change_repair_options {-skip_cell_moves -remap}
