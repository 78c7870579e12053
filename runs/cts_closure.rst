======================================
Clock Tree and ECO Runs on the 2:1 Die
======================================

Once the core sat on the track grid (runs/route_margins.rst), the whole flow
was run seven more times (RTL of commit 859dfe4) to settle the clock gates,
the tree's skew bound, the SRAM clock tap and the last ECO. Each run started
from the synthesis, since every stage key holds the settings, and runs A to
G below differ only in the items named. The figures are from the ECO
stage's clock report and report, on extracted parasitics, except for runs E
and G, which stopped at the gate of global routing (their setup and hold are
those after the repair on global routes, and G's tree figures those of the
tree stage); the mean is the
register latency at SS, the spread is the largest less the smallest register
latency, and the offset is that of the port-register group farthest from the
mean.

==== ================================== ======== =========== ========= ========= ======= =======
Run  Change                             Mean SS  Spread SS,  Worst     Setup SS  Hold FF SRAM
                                        (ps)     FF (ps)     offset    (ps)      (ps)    lead SS
                                                             (ps)                        (ps)
==== ================================== ======== =========== ========= ========= ======= =======
A    BUFx8 to x16f, clusters of 40,     349.1    37.0, 24.9  +10.5     +34.3     +8.3    33.2
     ICGx1, skew bound 30 ps                                 (FF)
B    ICGx4, skew bound 20 ps            330.5    33.1, 22.4  -8.9      +18.0     +8.6    10.3
C    skew bound 0, SRAM tree on the     344.5    33.6, 25.9  +10.7     +17.7     +6.9    45.1
     clock port's own net
C2   ECO of C with the input ports'     --       --          --        +46.3     +6.9    --
     hold buffers trimmed (134 off)
D    skew bound 20 ps, SRAM tree on the 378.4    25.7, 19.3  -7.5      +21.1     +8.6    78.5
     port, port buffers kept, trim
E    SRAM tree back on the register     --       --          --        -52.9     +5.2    --
     tree, routing gate 50 ps                                          (global
                                                                       route)
F    routing gate 60 ps                 337.9    41.7, 29.5  -11.2     +27.5     +8.1    24.8
                                                             (SS)
G    F with skew bound 0                344.8    38.5 (tree) --        -213.2    +8.2    --
                                        (tree)                         (global
                                                                       route)
H    F with every port buffer kept from 319.4    34.3, 27.3  -11.1     +28.5     +14.0   8.8
     buffer_ports on                                         (SS)
==== ================================== ======== =========== ========= ========= ======= =======

ICGx4 in place of the RTL's ICGx1, with the 20 ps bound, shortened the tree
by 18.6 ps (A to B). A skew bound of 0 makes the builder only balance the tree, and the
repairs then keep it as built, but it gave no shorter or evener tree on
routed wires (C, G). Hanging the SRAM tree on the clock port's own net gave
the SRAMs their lead (45 to 79 ps), but the wire from the pin to the SRAM
tree's root loaded the port's net, which is also the root of the register
tree, and made every register later (D, 378.4 ps), so the SRAM tree went back
onto the register tree's earliest net. The repair on global routes over-pads
the ingress ports for hold, so the ECO now first trims their chains (C2:
+17.7 to +46.3 ps). In D the repairs also removed the port buffer of
m_axis_tready, which the sign-off's electrical check refused on an earlier
layout, so the port buffers are now kept once the chains are stitched.

Run F is the flow of commit bed4da7. Its whole sign-off from a clean clone
(run signoff_port_buffer, stopped once its other checks had reported)
reproduced the flow's figures exactly, and failed only the electrical
check: m_axis_tready drove logic with no buffer, since timing-driven global
placement had taken its port buffer out before the port buffers were kept.
Run H, commit aa55963, keeps every buffer that buffer_ports adds from that
moment, and is the layout of run signoff_fourth. The changed placement moved
the tree too: against the targets of the design specification, section 7.1,
its mean insertion delay at SS (319.4 ps) meets the 340 ps target, the
egress groups' mean offsets at SS (-11.1 and -11.0 ps) miss +-10 ps by about
1 ps, and the register spread (34.3 ps at SS, 27.3 ps at FF) misses 30 ps
at SS. The tree is built to a spread of under 20 ps (the builder's report),
and the repairs and routing add the rest; no run here found a setting that
keeps it. The SRAM clock lead fell to 8.8 ps at SS, so H carries 3,094 hold
buffers against the 1,914 of F.

One more try ran the layout tool's own repair of a routed tree,
``repair_clock_tree -max_skew 25 -no_timing``, on the routed database of run
H, ahead of the ECO (scratch copy, not in the flow). By its own measure the
tree's skew was 51.8 ps; its first round changed 602 clock cells and made it
55.6 ps, with setup at SS down from +28.5 to +21.8 ps, and was undone, so the
tree and the clock report stayed as they were (mean 319.4 ps, spread
34.3 ps at SS).

Sizing the Routed Tree in the ECO (Run I)
=========================================

Run I is the flow of commit a765ddf, the ECO stage of run signoff_fifth. Its
stages up to routing are those of run H (the routed database is the same
file, byte for byte). The ECO now sizes the tree on the extracted routed
wires before its repair (``flow/clock_balance.tcl``, design specification,
section 6.1). The analysis that led to it read the latency of every
register and every tree cell of run H: the registers under one BUFx16f of
the east half (clkbuf_2_2_0_core_clk, 3,199 registers, the egress among
them) sat 5.8 to 14.5 ps before the mean at SS, the earliest of the west
half (under clkbuf_2_0_0_core_clk) down to 12.9 ps before it, and the latest
registers, up to 19.8 ps after it, behind the ingress clock gates. The
spread and the egress offsets were therefore set by whole subtrees, not by
single leaves, and one cell's size near the top of each subtree moves it as
a whole.

The sizing's own report (eco/clock_balance.rpt) gives its three steps, with
the figures that the timer gave before the ECO's repair and routing:

===== ================================= =============== ======= ======= =============
Step  Cell                              Change          Spread  Spread  Egress offset
                                                        SS (ps) FF (ps) SS, FF (ps)
===== ================================= =============== ======= ======= =============
start                                                   34.3    27.3    -11.1, -7.0
1     clkbuf_2_2_0_core_clk             BUFx16f to x12  32.7    26.1    -2.5, -3.7
2     clkbuf_2_0_0_core_clk             BUFx16f to x12  27.3    26.1    -4.5, -4.4
3     clkbuf_0_u_egress__2183\_         BUFx16f to x12  23.9    25.4    -4.5, -4.4
===== ================================= =============== ======= ======= =============

The sizing then stopped: no further step lowered its cost by its minimum
gain. An earlier trial without the 330 ps bound on the mean insertion delay
took a fourth step, the root buffer from BUFx16f to BUFx12, which raised the
mean at SS by 12.7 ps for 1.3 ps of spread; the bound now keeps the root as
built.

After the ECO's trim, repair and routing, its clock report gives, against
run H:

======================================= ============ ============
Figure                                  Run H        Run I
======================================= ============ ============
insertion delay, core_clk, SS, FF       319.4, 176.0 324.3, 177.9
                                        ps           ps
register latency spread, SS, FF         34.3, 27.3   23.5, 25.9
                                        ps           ps
ingress group offset, SS, FF            +4.6, +6.1   -0.3, +4.2
egress group offset, SS, FF             -11.1, -7.0  -4.6, -5.0
m_axis_tready loads offset, SS, FF      -11.0, -6.9  -4.4, -4.8
SRAM clock lead over the mean, SS       8.8 ps       13.7 ps
setup WNS, SS, ECO                      +28.5 ps     +28.5 ps
hold WNS, FF, ECO                       +14.0 ps     +7.6 ps
nets routed again by the ECO            233          255
router violations, antennas             0, 0         0, 0
======================================= ============ ============

Every clock target of the design specification, section 7.1, is met:
``scripts/check_clocks.py`` passes the ECO's clock report of run I, and
refuses that of run H (tests/cases/clocks_bad.rpt) for its spread at SS and
its two egress offsets at SS. The worst hold path at FF is now a scan link
(SI pin) between two leaves of the changed subtrees, at +7.6 ps.
