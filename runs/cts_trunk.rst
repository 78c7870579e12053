===============================================
core_clk Trunk by Script against the Built Tree
===============================================

The tree of run route_eco was the tree builder's own, from a clock pin that
the pin placer had put 201 um along the south edge. It reached the registers
after 379.1 ps at SS (42% of the period) with 43.9 ps of register skew, and
the thin setup margin of the ingress ports came from the derate on that
insertion delay and from the hold delay that FF then asked for. Two ways to a
shorter, evener tree were tried on one placement (RTL of commit 859dfe4,
pins from the written pin order, the 2:1 outline), each up to the tree and
timed on placement parasitics. The scripts of the first way are not kept.

1. Trunk by Script
==================

A binary spine of BUFx16f cells was built by script from the clock pin in the
middle of the south edge: a root at the pin, a stem to the middle of the
core, and equal branches to one node under the pin channel of each bank pair.
Each node drove a tap buffer, the registers went onto the tap of their
column, and the tree builder was then given the tap nets, the nets behind
the 36 clock gates and ring_clk to build on.

The table gives what came of it, at SS. The first trial was stopped before
the clock report ran, so its figures are the range of register latencies.

============================================ ========== ============ ==============================
Trial                                        Mean (ps)  Skew (ps)    Outcome
============================================ ========== ============ ==============================
16 taps, north and south of the spine,       143 to 660 516.8        hold repair stopped at 17,446
gates on the taps                                                    buffers; run stopped
16 taps, then the builder's own tree repair  474.3      338.1        ingress 133 ps early at SS
Builder from the pin, trunk nets kept        461.1      254.4        the builder re-rooted the
                                                                     whole clock at the pin
8 taps at the spine, gates one stage ahead,  up to 484  146.8 before subtree latencies 337 to
early subtrees padded                                   padding      484 ps; stopped in the first
                                                                     round of padding
============================================ ========== ============ ==============================

The tree builder balances a tree only where it traces it from a clock
source, branches behind clock gates included. Given nets to build on, it
builds each alone: a tap's tree with 5 registers ended at 61 ps and one with
369 at 152 ps, and every gated subtree came one gate and one more tree later
than the tap it hung on. Evening them out by delay cells leaves the whole
clock as late as its latest subtree, so the trunk by script was given up.

2. Built Tree from the Written Pin
==================================

The builder was then run on the whole clock from the pin in the middle of
the south edge, with several choices of cells, cluster sizes and skew bounds,
and with the clock gates as given and swapped for stronger ones. The first
four lines were run on the placement with 4.536 um margins, the others on the
placement of the final margins (runs/route_margins.rst). The figures are the
mean and spread of the register latencies at SS from the clock report, on
placement parasitics, before any repair.

=========================================================== ========== ========== ========
Cells, clusters, skew bound and clock gates                 Mean (ps)  Skew (ps)  Depth
=========================================================== ========== ========== ========
BUFx4, x6f, x8, x12, clusters of 24, 30 ps, ICGx1 (before)  380.7      23.4       7 to 8
BUFx8, x12, x16f, clusters of 40, 30 ps, ICGx1              331.8      23.4       6 to 8
BUFx4 to x12, clusters of 32, at most 60 um between cells   413 to 428 14.9       9 to 13
BUFx12, x16f, clusters of 48, 30 ps, ICGx1                  339.8      27.7       7 to 8
BUFx8, x12, x16f, clusters of 64, 30 ps, ICGx1              346.7      27.8       6 to 7
BUFx12, x16f, clusters of 40, 20 ps, ICGx1                  341.9      18.7       6 to 7
BUFx8, x12, x16f, clusters of 48, 20 ps, ICGx1              341.3      21.2       6 to 8
BUFx12, x16f, clusters of 40, 20 ps, ICGx4                  341.3      18.2       6 to 8
BUFx8, x12, x16f, clusters of 40, 20 ps, ICGx4              333.2      16.8       6 to 7
BUFx8, x12, x16f, clusters of 40, 20 ps, ICGx5              361.3      22.3       7 to 8
BUFx8, x12, x16f, clusters of 32, 20 ps, ICGx4              335.0      22.7       6 to 8
=========================================================== ========== ========== ========

The third line gives the builder's range of latencies, 412.7 to
427.6 ps. The ninth line was taken: a few strong stages with short wires
between them, and gates strong enough for the root of their trees. The
port register groups stayed within 4 ps of the mean at SS and FF on it. The
SRAM clock tree keeps the smaller cells, since with only the large ones its
tap on the register tree could give the SRAMs 36 ps of lead or 89, and not
the 60 that their input hold needs.
