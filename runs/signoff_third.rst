=====================================
Whole Sign-off of the Frozen Design
=====================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 8c2987c, with an empty build folder. It synthesized the frozen RTL
(rtl/ as of commit 859dfe4), ran the flow through the tree with the chains
ordered by clock leaf, routing, the timing ECO, fill, the GDS merge and the
hand-off views, then the whole sign-off run with ``--record`` and the
project's own checks. The target ended with exit status 0 after 90 minutes
and 33 seconds, of which the sign-off run took about 84 (its drc check
alone 5,026 s). runs/signoff.csv is the record it wrote, and
runs/signoff_third.txt holds the report's lines.

The verdict is SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. The lock is not
applicable in a clone that has no specification lock beside it, and it
passed in the working checkout (``--only lock``).

======================================= ================ ================
Figure                                  signoff_second   signoff_third
======================================= ================ ================
RTL                                     fd27f8e          859dfe4 (frozen)
verdict                                 none (stopped)   SIGNOFF PASS
setup WNS, func, SS                     +12.3 ps         +4.7 ps
hold WNS, func and shift, FF            +6.9 ps          +7.4 ps
setup WNS, shift, SS                    +218.5 ps        +252.7 ps
IR drop, worst rail                     0.63%            0.94% (VSS)
router violations, opens                0, 0             0, 0
drc, beyond the stock rules             not finished     0
mutants, all and control                not finished     28 of 30, 19 of 20
placed cells, no taps or fill           89,729           83,351
hold buffers                            9,969            2,976
SLVT share of placed cells              5.4%             5.4%
power, SRAMs included (estimate)                         117.4 mW
======================================= ================ ================

Setup is tightest on the ingress port paths (``s_axis_tdata[63]`` to
``u_ingress.boundary_data[63]``), for the reason given in route_eco. The
worst hold path is ``ring_in_data[9]`` into the ring node. Every path that
touches an SRAM, and the SRAMs' share of power and IR drop, rest on the
typical-only macro views and are estimates. The drc check ran the flow's
deck on 126 of the die's 630 windows of 10 um, the sign-off command's own
choice, and the 75,886 markers in rules that stock blocks break too were
not judged.

Three further draws of the drc check ran on the same layout, each with
``signoff run --only drc --seed N`` and its own output folder. Each drew 126
other windows of the die, which may overlap earlier draws, and each passed.

======== ============ ================================ ========
Seed     Result       markers in stock rules, unjudged Time
======== ============ ================================ ========
default  PASS         75,886                           5,026 s
2        PASS         72,090                           2,584 s
3        PASS         69,652                           1,771 s
4        PASS         70,615                           1,782 s
======== ============ ================================ ========
