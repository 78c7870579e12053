===============================================
Whole Sign-off with the Clock Tree Sized by ECO
===============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit a765ddf, with an empty build folder. It synthesized the frozen RTL
(rtl/ as of commit 859dfe4) and ran the flow of run signoff_fourth, with one
change: the ECO on the extracted routed design first sizes the core_clk
tree against the clock targets of the design specification, section 7.1
(``flow/clock_balance.tcl``; runs/cts_closure.rst, run I). Then fill, the
GDS merge and the hand-off views with their loop and scan-link reports, the
whole sign-off run with ``--record``, and the project's own checks, with
the new clock check. The target ended with exit status 0 after 95 minutes
and 17 seconds; the sign-off run's last checks reported 4,750 s (mutants)
and 4,984 s (drc) into it. runs/signoff.csv is the record it
wrote, and runs/signoff_fifth.txt holds the report's lines.

The verdict is SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. The lock is not
applicable in a clone that has no specification lock beside it, and it
passes in the working checkout (``--only lock``). The goals check held the
die area of 61,222 um2 to the specification's goal of at most 61,250 um2.

The flow is deterministic at 8 threads: the routed database of this run is
byte for byte that of run signoff_fourth, and its ECO report and clock
report equal those of the trial ECO (run I) on that database.

1. Before and After
===================

The table compares this run with run signoff_fourth (release 1.0). The
clock figures come from the flow's clock report on the extracted routed
design (ECO stage), the slacks from the sign-off's own timing.

======================================= ==================== ====================
Figure                                  signoff_fourth       signoff_fifth
======================================= ==================== ====================
commit                                  aa55963              a765ddf
clock tree cells resized by the ECO     none                 3 (BUFx16f to BUFx12)
insertion delay, core_clk, SS           319.4 ps             324.3 ps
insertion delay, core_clk, FF           176.0 ps             177.9 ps
register latency spread, SS             34.3 ps (missed)     23.5 ps
register latency spread, FF             27.3 ps              25.9 ps
ingress group offset, SS and FF         +4.6, +6.1 ps        -0.3, +4.2 ps
egress group offset, SS and FF          -11.1 (missed),      -4.6, -5.0 ps
                                        -7.0 ps
m_axis_tready loads offset, SS and FF   -11.0 (missed),      -4.4, -4.8 ps
                                        -6.9 ps
SRAM clock lead over the mean, SS       8.8 ps               13.7 ps
sign-off port skew, worst port register 13.7 ps              9.5 ps (FF)
setup WNS, func, SS (sign-off)          +39.7 ps             +36.6 ps
setup WNS, func, TT (sign-off)          +128.4 ps            +125.5 ps
hold WNS, func, FF (sign-off)           +12.2 ps             +7.8 ps
setup WNS, shift, SS, clocked paths     +4,416.3 ps          +4,403.5 ps
lockup-latch links, setup SS, hold FF   +4,420.5, +41.9 ps   +4,407.7, +41.9 ps
residual to factor, setup SS (loop)     +42.3 ps             +42.3 ps
hold buffers                            3,094                3,100
placed cells, no taps or fill           83,125               83,131
SLVT share                              4.2%                 4.2%
power (estimate)                        117.71 mW            117.70 mW
IR drop, VSS and VDD                    0.68%, 0.61%         0.68%, 0.61%
drc markers in stock rules (not judged) 75,119               75,130
======================================= ==================== ====================

Every clock target of section 7.1 is now met, and ``make check-clocks``
passed on this run's clock report. The sizing made the east half of the
tree and the west half's early subtree later by one size step each, which
moved the mean insertion delay 4.9 ps later at SS.

2. Checks
=========

Setup at SS is now tightest on the ingress ports (``s_axis_tdata[106]``
into its boundary register, +36.6 ps, then ``s_axis_tdata[91]``, +37.3 ps),
since the ingress group now sits at the mean at SS (-0.3 ps) where it was
4.6 ps late, and next on the window-control path of run signoff_fourth
(``u_window.idle_count[1]`` to ``u_window.idle_reached``, +39.7 ps). The
worst hold path at FF is a scan link, ``u_store.read_data[153]`` into the
scan-in pin of ``u_engine.data_stage[0][233]`` (+7.8 ps), between leaves
that the sizing moved apart. It sets hold in mode shift as well, where the
tightest clocked setup path is the link out of the lockup latch at the
entry of the ring section (+4,403.5 ps). The view step's scan-link reports
give each lockup-latch link at SS and FF: worst setup +4,407.7 ps (SS),
worst hold +41.9 ps (FF).

Every path that touches an SRAM, and the SRAMs' share of power and IR drop,
rest on the typical-only macro views and are estimates. The drc check ran
the flow's deck on 126 of the die's 630 windows of 10 um, the sign-off
command's own choice, and the 75,130 markers in rules that stock blocks
break too were not judged. Two further draws ran on the same layout
afterwards, each with its own output folder and 4 jobs:
``signoff run --only drc --seed 2`` passed in 2,420 s (71,725 markers in
stock rules left unjudged) and ``--seed 3`` passed in 2,140 s (71,124).
Each drew 126 windows, which may overlap each other and the sign-off's
draw; which windows the three draws share was not worked out, so at most
378 of the 630 windows have been drawn, and the rest have not.

After the sign-off run the target's own checks passed: the scan shift of
all 16 chains and its bypassed chain refused, the route report (router and
antenna violations 0, setup +28.5 ps, hold +7.6 ps at the ECO), the clock
check and its bad case (the clock report of run signoff_fourth, refused for
its spread at SS and its two egress offsets at SS), the floorplan check,
the four-state check, the cell report and both bad cases of the view check.

3. CI
=====

``.ci/run`` in another clean clone of commit a765ddf, with an empty HOME,
exited 0 after 1,265 s. It ran the bench, coverage, the four-state check
and its bad case, the model tests, the flow through the ECO (whose clock
report equalled this run's), the early sign-off, equivalence (EQUIVALENT),
the route and clock checks with their bad cases, the scan shift and the
floorplan checks with their bad cases, the cell report and the mutants.
