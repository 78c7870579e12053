====================================
Release 1.2's Layout Timed at 800 ps
====================================

Before the grade was laid out, release 1.2's final layout (run
signoff_eco_third, commit f7f0c7f) was timed against the grade's
constraints on its own extracted parasitics, one corner a session, by
``make FLOW=build/1g25/flow paths-release-1.2`` (``flow/path_classes.tcl``).
The table gives the worst path of each class. A path between registers
loses exactly 100 ps, an ingress path 35 ps and an egress path 60 ps.

==================== ============ ============ ==================================================
Class                Setup at SS  Hold at FF   Worst setup path at SS
==================== ============ ============ ==================================================
any path             -76.0 ps     +7.6 ps      ``u_window.idle_count[1]`` to ``idle_reached``
factor to residual   +0.3 ps      +73.7 ps     ``u_eliminator.factor[1]`` to ``residual[7]``
residual to factor   -57.7 ps     +106.8 ps    ``u_eliminator.residual[332]`` to ``factor[4]``
ingress inputs       +4.7 ps      +12.8 ps     ``s_axis_tdata[106]`` to its boundary register
s_axis_tready        +3.1 ps      +61.7 ps     ready flop to the port
m_axis_tready        +51.5 ps     +26.4 ps     port to ``u_egress.m_axis_tdata[53]``
egress outputs       +130.1 ps    +43.2 ps     ``u_egress.m_axis_tdata[100]`` to the port
SRAM read            +21.3 ps     +164.3 ps    row macro to ``u_eliminator.row_byte[5]``
SRAM write           -6.5 ps      +29.4 ps     ``u_engine.chunk[2][2]`` to a bank's address
==================== ============ ============ ==================================================

The layout misses 800 ps by 76 ps, on the window's idle-count compare and
on the residual-to-factor half of the loop, whose worst path carries four
hold buffers (178 ps at SS) that pad the row macro's write data behind the
residual register. The sign-off's own timing of the same layout read
+35.5 ps at 900 ps where this session reads +24.0 ps, so the figures here
are the more pessimistic. The SRAM paths rest on the typical-only views
and are estimates.

The same command writes the full path of each class beside its table. At
SS the idle compare runs 694.9 ps from the counter's QN (456.3 ps) to
``idle_reached`` (1,151.2 ps) through 19 cells, and the worst
residual-to-factor path starts with four hold buffers::

    u_eliminator.residual[332]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   114.4   461.1
    hold18355/Y (BUFx4_ASAP7_75t_R)                              61.2   522.3
    hold18356/Y (BUFx4_ASAP7_75t_R)                              41.9   564.2
    hold20735/Y (BUFx4_ASAP7_75t_R)                              41.9   606.1
    hold21985/Y (BUFx2_ASAP7_75t_R)                              33.4   639.5
    u_eliminator.factor[4]$_SDFF_PP0_/D                                1133.7
    slack (VIOLATED)                                                    -57.7
