=================================
Scan Chains Ordered by Clock Leaf
=================================

The layout of route_second (RTL of commit fd27f8e), which signoff_second
judged, carried 9,969 hold buffers, 11% of its cells. A count of what the
hold buffers drive, on that run's routed database, showed that the scan
links took most of them, and not the ingress clock gates, as had been
assumed. The counts below are load pins of hold buffers, so a buffer with
two loads counts twice, and a load that is itself a hold buffer counts as
chain.

============================== ============ ============
Last load of the hold buffers  route_second scan order
============================== ============ ============
scan input (SI), all units     5,663        545
of which ingress               2,532        231
of which egress                1,961        190
data input (D) of a flop       451          518
SRAM input pins                179          91
scan enable (SE)               19           1
gate inputs                    612          607
further hold buffers (chain)   3,269        1,293
hold buffers in all            9,969        2,976
============================== ============ ============

The chains were stitched after global placement by location alone, so that
a chain ran through its stripe of the core by height and passed from one leaf
net of the clock tree to another at almost every link: 9,673 of the 14,133
links joined flops on different leaf nets. With QN wired straight to SI, such
a link has only the flop's clock-to-output against the skew between the two
leaf nets, which spans 41 ps over the tree at FF (the tree stage's clock
report), so most of them took one to three buffers.

``flow/scan_order.tcl`` now runs in the tree stage, once both trees are
built and before any repair. Inside each stretch of one clock domain it
keeps the first and last flop of the stretch and regroups the others by their
leaf net, the groups in the order of their mean place along the stitched
chain. Chains keep their flops, their ends and their lockup latches. The run
(build folder ``exp``, RTL of commit 859dfe4, flow of commit 8c2987c)
printed::

    scan_order: links between leaf nets 9673 before, 1197 after; 2 unloaded buffers removed

================================== ============ ============
Figure                             route_second scan order
================================== ============ ============
hold buffers after the tree        5,552        1,418
hold buffers after routing, ECO    9,969        2,976
setup WNS at SS, after the tree    +5.7 ps      +15.4 ps
hold WNS at FF, after the tree     +7.4 ps      +7.2 ps
scan shift simulation              pass         pass, 16 chains, 1,537 bits
================================== ============ ============

The scan shift simulation ran on the ECO netlist with the chain list that the
tree stage writes (``build/flow/cts/scan_chains.rpt``). The remaining SI
buffers sit at the 1,197 links between leaf groups. The D-input buffers are
mostly on the ingress port paths, whose hold need is described in the route
ECO record.
