=========================================================
Sign-off of Release 1.3, the 1.25 GHz Grade
=========================================================

Run signoff_grade_second is ``make signoff-1g25 SIGNOFF_FLAGS=--record``
in a clean clone of commit a9bca51 beside the locked files, with an empty
build folder. It built release 1.2 and the grade side by side, ran the
grade's whole sign-off with ``signoff/rlnc_decoder_1g25.toml`` and then the
project's checks, and ended with exit status 0 after 128 minutes::

    PASS  frozen       4 of 4 items passed, 2270 s
    PASS  power        4 of 4 items passed, 3213 s
    PASS  slack        42 of 42 items passed, 4204 s
    PASS  mutants      2 of 2 items passed, 6694 s
    PASS  drc          3 of 3 items passed, 6724 s
    SIGNOFF PASS rlnc_decoder_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines of the report and of the project's checks are in
runs/signoff_grade_second.txt, and the figures in runs/signoff.csv. The
grade's layout is that of run grade_third, byte for byte (the ECO
databases of both builds are equal).

The run before it, signoff_grade_first (commit fe4ce7e), was stopped after
its power check failed: the bench's workload ran core_clk at release 1.2's
900 ps, and the check wants the signed-off period. The configuration now
names the workload run at 800 ps (``+period_ns=0.8``), which the bench
takes as a run argument. Its other checks up to then had passed.

================================== ====================== ======================
Figure                             Release 1.2,           Release 1.3,
                                   signoff_eco_third      signoff_grade_second
================================== ====================== ======================
core_clk period                    900 ps                 800 ps
setup WNS at SS, TNS               +35.5 ps, 0            +0.95 ps, 0
hold WNS at FF                     +7.8 ps                +10.8 ps
loop, worse half, setup SS/TT/FF   +42.3, +297.9,         +28.7, +270.4,
                                   +440.3 ps              +400.2 ps
ingress inputs, setup at SS        +39.7 ps               +13.0 ps (+0.95 ps by
                                                          the sign-off)
s_axis_tready, setup at SS         +38.1 ps               +48.2 ps (+96.3 ps by
                                                          the sign-off)
m_axis_tready, setup at SS         +111.5 ps              +82.9 ps
egress outputs, setup at SS        +190.1 ps              +135.5 ps
SLVT share                         4.2%                   8.6% (7,345 cells)
placed cells                       83,530                 84,973
cell area                          12,659 um2             12,685 um2
utilization of the core            65.8%                  66.2%
hold buffers                       3,100                  3,200
insertion delay at SS, FF          324.4, 177.9 ps        325.1, 176.6 ps
register spread at SS, FF          24.0, 25.9 ps          29.3, 25.1 ps
worst port group offset            -5.1 ps                -6.4 ps
power at the workload (estimate)   117.77 mW              128.09 mW
IR drop VDD, VSS (estimate)        0.61%, 0.68%           0.76%, 0.74%
mutants, control                   96.7%, 100%            96.7%, 100%
lines, branches                    98.4%, 97.0%           98.4%, 97.0%
================================== ====================== ======================

The loop and port rows come from ``make paths`` and the loop reports on
each layout's views (flow's timer, views' parasitics); where the sign-off
reads a port path differently, its figure is given beside. The sign-off's
worst setup path is ``s_axis_tlast`` into its boundary register at
+0.95 ps, where the flow's timer reads +10.2 ps: the flow takes the
port budgets' reference, the mean clock arrival, when the constraints are
read, before the ECO's tree sizing (design review, row 35). The clock
figures are from the ECO stage's clock report. The SRAM figures, power and
IR drop rest on the typical-only macro views and are estimates; power
rose by 10.3 mW against the 10.4 mW that the specification, section 12.6,
estimated. drc drew 126 of the die's 630 windows, as in the earlier runs.

The layout is pictured in runs/layout_release_1.3.png.
