=====================================================
Whole Sign-off of the 2:1 Layout with the Pin Order
=====================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit aa55963, with an empty build folder. It synthesized the frozen RTL
(rtl/ as of commit 859dfe4), ran the flow with the 2:1 die, the written pin
order, the clock tree from the middle of the south edge with ICGx4 clock
gates, routing, the timing ECO with its trim of the input ports' hold
padding, fill, the GDS merge and the hand-off views with their loop and
scan-link reports, then the whole sign-off run with ``--record`` and the
project's own checks. The target ended with exit status 0 after 73 minutes and 42 seconds, of which the drc check took 4,030 s of the sign-off run. runs/signoff.csv is the record it
wrote, and runs/signoff_fourth.txt holds the report's lines.

The verdict is SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. The lock is not
applicable in a clone that has no specification lock beside it, and it
passed in the working checkout (``--only lock``). The goals check held the
die area of 61,222 um2 to the specification's goal of at most 61,250 um2.

1. Before and After
===================

The table compares this run with run signoff_third, the sign-off of the
1.973:1 layout with pins from the pin placer and the stock tree. The clock
figures come from the flow's clock report on the extracted routed design
(ECO stage); for signoff_third they were read from its views' SPEF with the
same report.

======================================= ==================== ====================
Figure                                  signoff_third        signoff_fourth
======================================= ==================== ====================
commit                                  8c2987c              aa55963
die                                     345.168 x 174.960    349.920 x 174.960
                                        um (1.973:1)         um (2:1)
die area                                60,391 um2           61,222 um2
pins                                    pin placer           written pin order
insertion delay, core_clk, SS           379.1 ps             319.4 ps
insertion delay, core_clk, FF           197.8 ps             176.0 ps
register latency spread, SS             43.9 ps              34.3 ps
register latency spread, FF             41.1 ps              27.3 ps
ingress group offset, SS and FF         -0.3, +6.7 ps        +4.6, +6.1 ps
egress group offset, SS and FF          -5.0, -0.5 ps        -11.1, -7.0 ps
m_axis_tready loads offset, SS and FF   -4.7, -0.6 ps        -11.0, -6.9 ps
SRAM clock lead over the mean, SS       55.8 ps              8.8 ps
setup WNS, func, SS (sign-off)          +4.7 ps              +39.7 ps
hold WNS, FF (sign-off)                 +7.4 ps              +12.2 ps
setup WNS, shift, SS (sign-off)         +252.7 ps            +4,416.3 ps
lockup-latch links, mode shift          not timed (false     +4,420.5 ps setup,
                                        paths); both links   +41.9 ps hold
                                        bypassed the latches
hold buffers                            2,976                3,094
placed cells, no taps or fill           83,351               83,125
SLVT share                              5.4%                 4.2%
power (estimate)                        117.4 mW             117.7 mW
IR drop, worst rail                     0.94% (VSS)          0.68% (VSS)
======================================= ==================== ====================

The port-register offsets are now measured against the mean of all
registers, which the port budgets' reference register stands for. The
ingress figures of route_eco (56 ps early at SS and 44 ps late at FF) were
read against the reference register with the derates of a path report, and
are not comparable. Most of the ingress window that signoff_third lacked went
to hold buffers that the repair on global routes had put on the input
ports; the ECO now trims them (runs/cts_closure.rst).

2. Checks
=========

Setup at SS is now tightest on a window-control path
(``u_window.idle_count[1]`` to ``u_window.idle_reached``, +39.7 ps), and no
longer on the ingress ports, whose worst setup is +128.4 ps at TT and which
the sign-off's own port-skew measure puts within 13.7 ps of the mean at SS.
The worst hold path is ``s_axis_tdata[44]`` into its boundary register at FF
(+12.2 ps). In mode shift the tightest setup path is the link out of the
lockup latch at the entry of the ring section (+4,416.3 ps), so both
lockup-latch links are timed, as the view step's scan-link reports give
per link at SS and FF. Every path that touches an SRAM, and the SRAMs' share
of power and IR drop, rest on the typical-only macro views and are
estimates. The drc check ran the flow's deck on 126 of the die's 630 windows
of 10 um, the sign-off command's own choice, and the 75,119 markers in rules
that stock blocks break too were not judged. One further draw ran on the
same layout afterwards, ``signoff run --only drc --seed 2`` with its own
output folder, on 126 other windows that may overlap the first draw's: it
passed in 2,551 s, with 71,715 markers in stock rules left unjudged.

After the sign-off run the target's own checks passed: the scan shift of
all 16 chains and its bypassed chain refused, the route report
(router and antenna violations 0, setup +28.5 ps, hold +14.0 ps at the
ECO), the floorplan check, the four-state check, the cell report and both
bad cases of the view check.

3. An Earlier Run
=================

Run signoff_port_buffer was the same target in a clean clone of commit
bed4da7, the flow of run F in runs/cts_closure.rst. Its flow reproduced run
F figure for figure (setup +27.5 ps and hold +8.1 ps at the ECO). It was
stopped after 23 checks had reported, because one had failed: electrical,
with m_axis_tready driving logic with no buffer between (its port buffer
had been removed by timing-driven placement). Commit aa55963 keeps the port
buffers, and this run is its sign-off. The 22 other checks that reported
passed, lvs, slack, clocks, power, ir and routing among them; drc, gatesim,
mutants and record had not reported.
