=========================================
RLNC Decoder Partition: Integration Notes
=========================================

1. Hand-off Views
=================

The partition is delivered as one hardened block, ``rlnc_decoder``, with no
sub-block. ``make views`` writes its views from the final database into
``build/flow/views/``, and ``make gds`` writes the GDS into
``build/flow/final/``. None of them is kept in the repository.

The table lists the views.

============================ ==================================================
File                         Content
============================ ==================================================
rlnc_decoder.gds             layout with the cells' and macros' layouts merged
rlnc_decoder.lef             abstract: outline, pins, supply straps, obstructions
rlnc_decoder.v               routed netlist without taps and fill
rlnc_decoder_SS.lib          timing model at SS, written with only SS loaded
rlnc_decoder_FF.lib          timing model at FF, written with only FF loaded
rlnc_decoder_SS.spef         extracted parasitics of the routed block
rlnc_decoder_FF.spef         the same at FF (the kit has one set of RC rules)
rlnc_decoder_func.sdc        mode func as the timer holds it
rlnc_decoder_shift.sdc       mode shift as the timer holds it
============================ ==================================================

``scripts/check_views.py`` checks the abstract against the DEF (outline and
every port), each model for its cell, pins and clocked arcs, and that every
clock-to-output arc at SS is slower than at FF. ``make views-fails`` gives it
the FF model as the SS one, which it must refuse.

2. Physical Data
================

The die is 345.168 x 174.960 um. Ingress pins are on the west edge and
egress pins on the east edge, on M4, in the band under the bank strip.
Ring, scan, clock and reset pins are on the south edge, on M5. The block
routes signals on M1 to M7 and has no shape on M8 or M9, so the top can
route over it on M8 and M9.

VDD and VSS are pins on M7 straps, 0.544 um wide at a 10.8 um pitch, that
run north to south over the whole core. The top joins them from M8 straps.
The static drop of the block, fed at those straps, is given in the README
with the run that measured it.

3. Clocks and Port Budgets
==========================

The models include the block's clock insertion delay in their arcs. The
table gives the delays from the extracted routed block (ECO stage of the
run in the README).

============ ======== ============= ============== =============
Clock        Corner   registers     SRAM clocks    register skew
============ ======== ============= ============== =============
core_clk     SS       379.1 ps      323.3 ps       43.9 ps
core_clk     FF       197.8 ps      181.6 ps       41.1 ps
ring_clk     SS       106.5 ps                     12.4 ps
ring_clk     FF       57.7 ps                      6.9 ps
============ ======== ============= ============== =============

The port budgets of the design specification, section 7, count from the
register of the block whose clock arrival is nearest the mean of its clock.
The written SDC files bind each budget to that register's clock pin, so they
serve to time the block from its netlist and SPEF. A top that reads the
Liberty models gives the ports its own budgets.

The models leave out the ``set_max_delay`` bounds between core_clk and
ring_clk, which the model writer does not carry, so the top must not rely
on the models for the register crossing. The crossing is wholly inside the
block and closed there.

Every arc through an SRAM rests on the macros' typical-only views under a
10% derate, so those figures are estimates.

4. Test
=======

Scan shifts at 10 ns on both clocks with ``scan_en`` at 1 and both resets
held inactive. There are 16 chains of 883 to 884 flops, ``scan_in[i]`` to
``scan_out[i]``. Each flop passes its scan input on inverted (the scan flops
have only QN), so a chain of odd length inverts the pattern. One chain holds
the 216 ring_clk flops between two lockup latches. ``scan_out`` is tied low
in the RTL and connected by the layout.

5. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain, so the top may drive
them from any clock. Their behavior is given in the interface
specification, section 6.
