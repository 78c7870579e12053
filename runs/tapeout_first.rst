=================================================================
Release 1.4, First Attempt: Spares and Decap in the Grade's Flow
=================================================================

Run tapeout_first is release 1.4's flow in build folder ``build/tapeout``,
from synthesis to the ECO stage, with the working tree of commit 2430b9f
and the first spare, decap and ECO settings: 48 spare groups placed at the
median cells of each unit's halves, all 144 spare flops on the tree, a
decap target of 50 pF, HB1xp67 for the hold repairs only, the trim after
the ECO's hold repair, and the ECO timing the sign-off's extraction with
the port budgets bound per corner. The figures below are the flow's.

======================================== ============== ==============
Figure                                   grade_third    tapeout_first
======================================== ============== ==============
setup WNS at SS, placement               +40.9 ps       +38.6 ps
setup WNS at SS, extracted route         +3.9 ps        +15.3 ps
setup WNS at SS, after the ECO           +10.2 ps       +16.3 ps
hold WNS at FF, after the ECO            +10.3 ps       +5.7 ps
router and antenna violations            0, 0           0, 0
hold buffers trimmed off the inputs      146            5
tree cells resized in the ECO            9              2
levels of the core_clk tree              7              8
tree latency at the tree stage           332 - 349 ps   378 - 399 ps
insertion delay at SS (target 340 ps)    325.1 ps       372.2 ps
register spread at SS (target 30 ps)     29.3 ps        34.3 ps
spare cells and ties                     none           1,008 and 288
decap                                    none           22,870 cells,
                                                        3,343 um2, 50.0 pF
======================================== ============== ==============

The layout routed clean and met setup and hold, but missed two clock
targets, and the spare fabric missed its reach. ``make check-clocks``::

    MISS register spread core_clk SS 34.3 ps (limit 30 ps)
    MISS insertion delay core_clk SS 372.2 ps (limit 340 ps)

The tree came out one level deeper than release 1.3's. On its latest path
the engine pipeline's clock gate sits behind a buffer of its own on the
third level (``clkbuf_leaf_3_core_clk``, BUFx8, fanout 1, 53 ps at SS),
where release 1.3 drove it from a buffer of the second level, and the rest
of the tree is balanced to that branch of about 1,000 registers. Trials of
the tree stage alone on this placement gave 349 to 367 ps with no spare
flop on the tree and 358 to 371 ps with the control units' flops only, so
the spare flops add some of the depth and the placement's changes the
rest. The ECO's sizing took two steps and stopped, since the grade keeps
the top three levels' sizes and the search took no step that would raise
the mean, already past its aim of 330 ps.

The groups follow each unit's cell density, so they leave the outlying
cells uncovered. The ingress and egress reach from their edges up into the
bank strip: their farthest cells lay 103 to 108 um and 98 to 103 um from
the nearest spare of some kind (``scripts/spare_report.py`` on the ECO's
DEF), and a window cell 30 to 34 um. The store's three spare flops in the
channel between banks 6 and 7 took two BUFx8 leaf buffers of their own.

The decap placement put 2,359 of its cells in the bank strip, whose
channels were left 9 to 12% free, and the ECO's legalization moved a
resized tree buffer under bank 7 by 3.9 um, since every cell around it,
decap included, was locked.

The trim took only 5 buffers off the inputs: with the hold repair at the
tree and route stages using HB1xp67 and the trim after the ECO's own hold
repair, few ports kept more than 24 ps of hold at FF.

The next attempt (record *Release 1.4, Second Attempt*) places the groups
by cover, puts flops in the control units' groups only and stitches the
spare scan flops into the chains, keeps decap out of the bank strip and
lets it give way in the ECO, and lets the ECO's sizing reach the third
level of the tree. Equivalence, scan shift, four-state and the sign-off
were not run on this attempt.
