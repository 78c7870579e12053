==============================================
Release 1.2 Sign-off: the DEPENDENT ECO, Third
==============================================

This run is ``make signoff-1.2 SIGNOFF_FLAGS=--record`` in a clean clone of
commit f7f0c7f with an empty build folder. Make built release 1.1's
database from synthesis to its timing ECO, then the ECO's stages, fill,
GDS and views, and ran the ECO's whole sign-off and the project's checks.
The target ended with exit status 0 after 124 minutes, of which CI took
cores for 30 minutes beside it. The report's lines are in
runs/signoff_eco_third.txt and its figures in runs/signoff.csv under the
name rlnc_decoder_dependent.

Result
======

The sign-off gave SIGNOFF PASS with 29 checks passed, the lock comparison
among them, and no pending row. The frozen check passed with ports, pins,
pin order, outline, placement and clock tree held (the 33 new flops as the
tree's only new sinks), equiv and rtl passed against the patched RTL, and
all 11 goals were met. The project's checks after it passed: scan shift
through the 16 chains, the route and clock checks, the four-state check of
the ECO's netlist and the view checks, each with its bad case refused.

Cause and Fix
=============

Run signoff_eco_first (commit 2fac75a) missed the goal of at most 1,000
rerouted nets with 1,002. The netlist patch gives a frozen net with less
than 100 ps of setup slack its own buffer to the new loads, and read that
slack while the patch was being applied. The timer had then already seen
paths through new cells that were not yet placed, so 108 nets were
buffered on slacks down to -180 ps. The slacks are now read on release
1.1's database before the first edit. The change stage buffers 35 nets with
34 buffers and reroutes 726 nets instead of 800, and its repair ends at
+24.0 ps of setup at SS instead of +13.7 ps.

Run signoff_eco_second, ``make signoff-1.2`` in a clean clone of commit
9f6c62b with an empty build folder and without the lock beside it, gave
SIGNOFF OPEN with the same figures as signoff_eco_first and the
rerouted-net goal open on its pending row. Its release 1.1 database was
byte for byte that of this run and of the CI run of commit 26b1129.

Before and After
================

The table compares release 1.1 (run signoff_fifth) with release 1.2 in this
run. Clock figures are from the ECO stage's clock report, chain lengths
from the change stage's chain report, and the SLVT share from the cell
report of the final DEF.

=============================== ======================== ========================
Figure                          Release 1.1              Release 1.2
=============================== ======================== ========================
Placed cells                    83,131                   83,530
Cells added, moved, removed     --                       399, 0, 0
Nets rerouted                   --                       918 (target 1,000)
Setup slack at SS               +36.6 ps                 +35.5 ps
Hold slack at FF                +7.8 ps                  +7.8 ps
Insertion delay, registers, SS  324.3 ps                 324.4 ps
Register spread, SS and FF      23.5 ps, 25.9 ps         24.0 ps, 25.9 ps
Worst port group offset         -5.0 ps (egress, FF)     -5.1 ps (egress, FF)
Power (workload)                117.70 mW                117.77 mW
Static IR drop, VSS and VDD     0.68%, 0.61%             0.68%, 0.61%
SLVT share                      4.2%                     4.2%
Scan chains                     883 to 884 flops         883 to 905 flops
                                                         (chain 7: 905, chain 8:
                                                         896)
Mutants, all and control        93.3%, 95%               96.7%, 100%
Lines and branches              98.4%, 96.8%             98.4%, 97.0%
=============================== ======================== ========================

Power and IR drop rest on the typical-only SRAM views and are estimates.
The mutants check listed one survivor, 21 (the row memory's enable in
reset), which the design specification argues in section 11.4.

Not Run
=======

The drc check drew 126 of the die's 630 windows, and no other draw was
made. The run's bench is the patched bench with the cases of review
findings 21, 22, 23 and 25. The unit benches are run by ``make units-1.2``
in CI, not by the sign-off.
