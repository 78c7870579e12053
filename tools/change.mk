# ============================================================================
# change.mk  Tool hooks of the DEPENDENT counter ECO
# ============================================================================

# set_opt_config -area_per_period belongs to the router alone.
CHANGE_REPAIR_HOOK := tools/change_repair_hook.tcl

# ----------------------------------------------------------------------------
# Four-state check of a netlist (poppy)
# ----------------------------------------------------------------------------

# The kit's specify blocks hold only zero delays and zero-limit checks, which
# mean nothing in a run without delays, so they are left out. Three build
# threads and the one that simulates keep the run within four.
FOUR_STATE_GATE_RUN = $(FOUR_STATE_RUN) -nospecify --build-threads 3
