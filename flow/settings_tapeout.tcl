# ============================================================================
# settings_tapeout.tcl  Layout settings of release 1.4, the grade's tape-out
# ============================================================================

# Release 1.4 is the 1.25 GHz grade with spare cells and decap. It starts
# from the grade's settings and sets again only what differs.
source flow/settings_1g25.tcl

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# One group: the gates that a control fix of some tens of gates takes, with
# four XOR and XNOR for the counters and compares that such fixes hold, two
# scan flops and a flop with asynchronous set and reset. The kit has no
# two-input multiplexer, so AOI22 with an inverter stands in for one.
set spare_group_cells {
    inv   INVx2_ASAP7_75t_R        3
    buf   BUFx2_ASAP7_75t_R        2
    nand2 NAND2x1_ASAP7_75t_R      3
    nor2  NOR2x1_ASAP7_75t_R       3
    aoi21 AOI21x1_ASAP7_75t_R      1
    oai21 OAI21x1_ASAP7_75t_R      1
    aoi22 AOI22x1_ASAP7_75t_R      2
    oai22 OAI22x1_ASAP7_75t_R      1
    xor2  XOR2x1_ASAP7_75t_R       2
    xnor2 XNOR2x1_ASAP7_75t_R      2
    sdff  SDFHx1_ASAP7_75t_R       2
    rdff  DFFASRHQNx1_ASAP7_75t_R  1
}

# Groups by unit, denser over control than over the datapaths. The ingress
# and egress reach from the west and east edges up into the bank strip, so
# they take the most groups for their cells, to keep each cell within reach.
set spare_units {
    window     {u_window}              14 core_clk
    ingress    {u_ingress}             18 core_clk
    egress     {u_egress}              16 core_clk
    regnode    {u_core_regs u_reg_cdc} 3  core_clk
    ring       {u_ring_node}           1  ring_clk
    eliminator {u_eliminator}          5  core_clk
    engine     {u_engine}              5  core_clk
    store      {u_store}               6  core_clk
}

# Only the control units' groups hold flops. Spare flops among the gated
# registers of the datapaths and in the bank channels took leaf buffers of
# their own (two BUFx8 for the three flops of one store group in run
# tapeout_first), and a datapath fix is the least likely to need new state.
set spare_flop_units {window ingress egress regnode ring}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Supply capacitance of each cell at TT from its extracted netlist
# (scripts/decap_cap.py), and a target of about a quarter of the 209 pF that
# the workload switches per cycle at 128 mW. A tenth of the target lands in
# the bank strip and is taken out again (run tapeout_first), so the target
# is 55 pF for about 50 pF outside it.
set decap_cells {
    DECAPx10_ASAP7_75t_R 5.36
    DECAPx6_ASAP7_75t_R  3.25
    DECAPx4_ASAP7_75t_R  2.19
    DECAPx2_ASAP7_75t_R  1.13
    DECAPx1_ASAP7_75t_R  0.56
}
set decap_target_cap 55000

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# HB1xp67 of RVT serves the hold repairs, and only them, since it drives
# too weakly for the setup repairs. As a hold cell it costs the same delay
# at SS per ps of hold at FF as BUFx2, in 20% less area. The larger hold
# cells slow down more at SS.
set hold_cells {HB1xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The trim follows a port's chain through the rebuffering inverters and the
# hold cells too, and comes after the ECO's own hold repair, which had put
# back 75 of the 143 buffers that it took off s_axis_tdata in release 1.3.
# It stops at 24 ps of hold at FF, so that no removal, of at most about
# 20 ps there, can take a port under the ECO's margin.
set eco_hold_chain_cells  {BUF* HB* INV*}
set eco_trim_after_repair 1
set eco_hold_trim         21

# On release 1.3 the flow's timer read s_axis_tlast at +10.2 ps where the
# sign-off read +0.95 ps: the SDC chose its reference register on a tree with
# no wires, and the router's extraction reads the tree 1.6% faster than the
# sign-off's.
set eco_signoff_timing    1

# The tree is built anew with the spare flops among its sinks, so the grade's
# named sizes do not apply. In run tapeout_first the engine pipeline's clock
# gate sat behind a buffer of its own on the third level, which set the
# latest branch (about 1,000 registers), so only the top two levels keep
# their sizes.
set clock_balance_presize {}
set clock_balance_keep_levels 2
