====================================================================
Sign-off of Release 1.4, the Grade's Tape-out Layout
====================================================================

Run signoff_tapeout_first is ``make signoff-1.4 SIGNOFF_FLAGS=--record``
in a clean clone of commit 1db04fb beside the locked files, with an empty
build folder. It built releases 1.2 and 1.3 and release 1.4 side by side,
ran release 1.4's whole sign-off with ``signoff/rlnc_decoder_tapeout.toml``
(configuration name ``rlnc_decoder_1g25``, the grade's locked limits, the
frozen check on release 1.3's final layout and the release's goals), and
then the project's checks. The sign-off gave::

    PASS  frozen       4 of 4 items passed, 1199 s
    PASS  slack        42 of 42 items passed, 3663 s
    PASS  power        4 of 4 items passed, 3709 s
    PASS  mutants      2 of 2 items passed, 5937 s
    PASS  drc          3 of 3 items passed, 5983 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rlnc_decoder_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The target ended with exit status 2 after 8,114 s, because one project
check failed after it: the hold-buffer count (``make hold-buffers``)
refused the 3,063 HB1xp67 hold cells as "not a buffer", since it took only
masters named BUF* for buffers. Every other project check passed. The
count was mended in commit 871680c, with a bad case of an inverter named
as a hold buffer (``tests/cases/hold_loads_inverter.v``), and run again on
this run's build: it counts 3,176 hold buffers. The check of the port
groups against the sign-off (``make port-groups``, commit 0e3ed51) was
also run on this run's build and passes, 16 of 16 within 2 ps, and its bad
case fails as it must. Neither was part of the make target as it ran.

The lines of the report and of the project's checks are in
runs/signoff_tapeout_first.txt, and its 16 figures in runs/signoff.csv
under ``rlnc_decoder_1g25``, where they replace release 1.3's (which
runs/signoff_grade_second.rst gives).

Before and After
================

Release 1.3 is run signoff_grade_second (commit a9bca51), release 1.4 this
run. Sign-off figures come from each run's report; the loop from the loop
reports of each release's views (flow's timer on the views' parasitics);
the clock figures from the ECO stage's clock report; cells, SLVT share and
hold buffers from the final DEF and netlist (``scripts/cell_report.py``,
``make hold-buffers``); spares and decap from ``make spare-report``; cell
leakage from the sign-off power check's instance table. The SRAM paths,
power and IR drop rest on the typical-only SRAM views and are estimates.

===================================== ======================== ========================
Figure                                Release 1.3,             Release 1.4,
                                      signoff_grade_second     signoff_tapeout_first
===================================== ======================== ========================
setup WNS at SS, TNS                  +0.95 ps, 0              +23.5 ps, 0
setup at TT, at FF                    +81.8, +120.1 ps         +101.8, +139.3 ps
hold WNS at FF, at SS                 +10.8, +32.8 ps          +8.6, +30.1 ps
loop, worse half, setup SS/TT/FF      +28.7, +270.4, +400.2 ps +62.2, +289.8, +398.9 ps
worst setup path at SS                ``s_axis_tlast`` into    ``u_engine.chunk[5][2]``
                                      its boundary register    into store bank 11's
                                                               ``addr_in[0]`` (estimate)
placed cells                          84,973                   86,633
placed cells without spares and ties  84,973                   84,725
spare cells, tie cells                none                     1,516 (1.75%), 392
SLVT share                            8.6% (7,345 cells)       7.9% (6,833 cells)
cell area                             12,684.7 um2             12,830.1 um2
hold buffers                          3,200: BUFx2 2,193,      3,176: HB1xp67 3,063,
                                      BUFx4 982, BUFx6f 22,    BUFx4 93, BUFx2 20
                                      BUFx3 3
hold buffers' area                    263.6 um2                189.6 um2
decap cells, area, capacitance        none                     22,330, 3,171.5 um2,
                                                               47.1 pF at TT
utilization without, with decap       66.2%, 66.2%             66.5%, 71.9%
wire length, vias                     1.1270e6 um, 1,068,732   1.1316e6 um, 1,088,302
insertion delay at SS, FF             325.1, 176.6 ps          321.6, 177.4 ps
register spread at SS, FF             29.3, 25.1 ps            36.9, 33.3 ps
worst port group offset               -6.4 ps                  -10.6 ps (egress, SS)
SRAM lead on the registers, SS        +10.2 ps                 -6.2 ps
sign-off clock skew, port skew        32.5, 11.2 ps            37.1, 16.7 ps
sign-off clock slew                   28.4 ps                  34.7 ps
power at the workload (estimate)      128.09 mW                128.24 mW
leakage, all and cells only at TT     2.430, 0.110 mW          2.425, 0.105 mW
IR drop VDD, VSS (estimate)           0.76%, 0.74%             0.84%, 0.85%
mutants, control                      96.7%, 100%              96.7%, 100%
lines, branches                       98.4%, 97.0%             98.4%, 97.0%
===================================== ======================== ========================

The worst ingress setup path at SS went from +0.95 ps to +24.4 ps in the
sign-off, since the hold padding of the ingress inputs is now made of hold
cells and trimmed after the hold repair, and the flow times the ports as
the sign-off does (design review, rows 50 and 51). ``s_axis_tlast`` into
its boundary register reads +53.0 ps. Hold at FF lost 2.2 ps; the ECO's
trim of the input ports stops at 24 ps of hold at FF on the flow's timer
(the ECO's hold margin and ``eco_hold_trim`` in
``flow/settings_tapeout.tcl``). The spread and the egress offsets are past their targets,
each listed with its bound (design specification, section 13.3); setup and
hold meet at every corner with them.

The spares' leakage is 0.21 uW in the sign-off's instance table, and
the cells' leakage fell by 5 uW with 24 fewer hold buffers and a smaller
SLVT share.

Port Groups by Both Timers
==========================

``make port-groups`` on this run's build: the flow's timer as the ECO
stage ends (both corners loaded, the sign-off's extraction, the SDC read
again and the budgets bound per corner) against the sign-off's endpoint
table of mode func, in ps. Release 1.3's columns are from run port_timing
(the flow as released, and the sign-off).

=============== ============ ============ ============ ============ ============ ============
Port group      1.3 flow,    1.3          1.4 flow,    1.4          1.4 flow,    1.4
                setup SS     sign-off     setup SS     sign-off     hold FF      sign-off
=============== ============ ============ ============ ============ ============ ============
ingress inputs  +10.16       +0.95        +25.14       +24.40       +9.39        +8.63
s_axis_tready   +51.37       +96.31       +84.88       +85.58       +70.32       +71.17
m_axis_tready   +80.09       +79.17       +113.55      +112.78      +41.25       +40.31
egress outputs  +138.66      +176.23      +164.78      +165.61      +46.57       +47.44
ring inputs     +4,690.35    +4,695.70    +4,687.82    +4,687.86    +11.02       +10.99
ring outputs    +5,074.88    +5,088.84    +5,083.73    +5,083.69    +52.30       +52.34
scan inputs     +93.13       +88.10       +68.41       +67.73       +23.17       +22.22
scan outputs    +155.73      +196.57      +190.51      +191.32      +46.19       +47.09
=============== ============ ============ ============ ============ ============ ============

Every group of release 1.4 is within 0.95 ps of the sign-off. The ingress
group's worst setup path at SS is ``s_axis_tdata[26]`` into its boundary
register (+24.40 ps in the sign-off's table), 0.9 ps behind the design's
worst path, which ends on an SRAM's address pin and rests on the
typical-only SRAM view. For input groups the sign-off's figure is the least slack of
the endpoints whose worst path starts at one of the group's ports, which
the check compares only where the sign-off's worst path to the flow's
endpoint starts in the group; every group here met that.

Pictures
========

The final layout by unit is runs/layout_release_1.4.png, and the spare
groups (yellow) with the decap (green) over the ECO's DEF are
runs/layout_release_1.4_spares.png.
