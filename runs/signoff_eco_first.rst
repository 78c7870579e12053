==========================================
Release 1.2 Sign-off: the DEPENDENT ECO
==========================================

This run is ``make signoff-1.2 SIGNOFF_FLAGS=--record`` in a clean clone
of commit 2fac75a. Its build folder was a copy of the working build, which
held release 1.1's stages and the ECO's stages of the same content, so make
redid no stage and ran the sign-off and the project's checks. It was not
run with an empty build folder. The report's lines are in
runs/signoff_eco_first.txt and its figures in runs/signoff.csv under the
name rlnc_decoder_dependent.

Result
======

The sign-off gave SIGNOFF FAIL with 27 checks passed and one failed: the
goal nets_rerouted read 1002 against the ECO's target of at most 1000. The
frozen check passed with ports, pins, pin order, outline, placement and
clock tree held (the 33 new flops listed as the tree's new sinks), and equiv
and rtl passed against the patched RTL. The project's checks after it
passed: scan shift through the 16 chains, the route and clock checks, the
four-state check of the ECO's netlist, each with its bad case refused.

The miss is listed in signoff/pending. The targets were derived when the
netlist patch copied 208 gates. The patch then reused a layout gate of the
old read path whose signature matched a gate of the new one under random
patterns, although the two differ at address 0x0D, and an earlier run of
this sign-off failed equiv, rtl and the gate-level bench on 15 read_hold
registers. The patch now reuses a layout gate only where both nets read the
same registers and ports, so the read path of 0x0D is copied in full: 276
gates and 108 isolated nets, and 1002 rerouted nets.

Before and After
================

The table compares release 1.1 (run signoff_fifth) with this run. Clock
figures are from the ECO stage's clock report, chain lengths from the
change stage's chain report, and the SLVT share from the cell report of
the final DEF.

=============================== ======================== ========================
Figure                          Release 1.1              Release 1.2
=============================== ======================== ========================
Placed cells                    83,131                   83,602
Cells added, moved, removed     --                       471, 0, 0
Nets rerouted                   --                       1,002 (target 1,000)
Setup slack at SS               +36.6 ps                 +24.4 ps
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
=============================== ======================== ========================

Power and IR drop rest on the typical-only SRAM views and are estimates.
The mutants check of this run listed one survivor, 21 (the row memory's
enable in reset), which the design specification argues in section 11.4.

Not Run
=======

The drc check drew 126 of the die's 630 windows, and no other draw was
made. No check covered the ring unit bench, which is in no bench list.
