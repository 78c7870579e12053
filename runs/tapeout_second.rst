===============================================================
Release 1.4, Second Attempt: Spares That Cover Each Unit
===============================================================

Run tapeout_second is release 1.4's flow in ``build/tapeout`` from
synthesis to the ECO stage with the settings of commit ca1d2bb, except
that the ECO sized the tree once. Against run tapeout_first (record
*Release 1.4, First Attempt*) it changes five things, each for a cause
that the first attempt showed:

* 68 groups placed to cover each unit: the first at the unit's median
  cell, each further one at the unit cell farthest from every group so far;
* four XOR and XNOR in each group, for counters and compares;
* flops in the control units' groups only, since spare flops among the
  datapaths' gated registers took leaf buffers of their own;
* the spare scan flops added before the stitching, so that they join the
  chains;
* decap kept out of the bank strip, and left free to move in the ECO's
  legalization.

======================================== ============== ==============
Figure (flow's timer)                    tapeout_first  tapeout_second
======================================== ============== ==============
setup WNS at SS, placement               +38.6 ps       +39.9 ps
setup WNS at SS, extracted route         +15.3 ps       +9.4 ps
setup WNS at SS, after the ECO           +16.3 ps       +21.1 ps
hold WNS at FF, after the ECO            +5.7 ps        +11.0 ps
setup at FF, hold at SS, after the ECO   not reported   +138.1, +28.7 ps
router and antenna violations            0, 0           0, 0
hold buffers trimmed off the inputs      5              119
levels of the core_clk tree              8              7
tree latency at the tree stage           378 - 399 ps   329 - 345 ps
insertion delay at SS (target 340 ps)    372.2 ps       321.6 ps
register spread at SS, FF (target 30)    34.3, 26.1 ps  43.3, 35.8 ps
egress offset at SS (target +-10 ps)     -9.7 ps        -10.6 ps
spares, ties                             1,008, 288     1,516, 392
farthest control cell from a spare       108 um         44.7 um
decap                                    50.0 pF        47.1 pF, none in
                                                        the bank strip
======================================== ============== ==============

The ECO's figures are those of the sign-off's extraction, with the port
budgets bound per corner. The tree is back to seven levels and its
insertion delay under its target, and the reach is under the 45 um bound
(``scripts/spare_report.py``: 44.7 um at the worst, in the egress, and the
wiring of every spare passes). The chains hold 892 and 893 flops, and
``make scan-shift`` passes 1,544 bits through the 16 chains.

The spread is the miss. The egress registers at the east end of the tree
arrive about 15 ps before the mean at SS, and the ingress chunk buffer's
gated branches about 17 ps after it (``clkbuf_leaf_2_u_ingress__03032_``
and its neighbours at +17 to +19 ps). The sizing of the routed tree took
it from 40.2 ps to 34.9 ps by its own trials, but the ECO's routing of the
resized cells left 43.3 ps: the trials cannot see how a resized cell's
input net is routed again. The next attempt (record *Release 1.4, Third
Attempt*) sizes the tree once more after that routing.
