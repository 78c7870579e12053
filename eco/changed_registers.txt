# Registers whose next state the DEPENDENT counter changes, and the new ones
u_window.event_redundant$*
u_window.event_dependent$*
u_core_regs.counter[6][*
u_reg_cdc.read_hold[*
u_reg_cdc.unknown_hold$*
