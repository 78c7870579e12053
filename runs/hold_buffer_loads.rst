==============================
Hold Buffers by Their Loads
==============================

The layouts of both releases carry 3,100 hold buffers, and the SRAM clock
lead over the registers that drive the SRAMs is 13.7 ps at SS (13.8 ps in
release 1.2) and 4.7 ps at FF by the ECO stage's clock report, against the
60 ps that the SRAM tree's tap aims at. The hold buffers were counted by
what they drive, to see how many of them pad the SRAM inputs for the missing
lead. Release 1.1 is the ECO netlist of run signoff_fifth
(``build/flow/eco/rlnc_decoder.v``), and release 1.2 is the final netlist of
run signoff_eco_third, commit f7f0c7f
(``build/dependent/flow/final/rlnc_decoder.v``).

A hold buffer is an instance named ``hold<N>``. The timing repair gives that
name to every buffer it inserts for hold, in the tree, route and ECO stages
and in the repair of the shift paths. The ECO's trim of the input ports only
removes such buffers, and the cells that release 1.2's change stage adds
are named ``eco_dependent_`` (isolation buffers and tie cells) and are not
counted. Both netlists hold the same 3,100 names, so the change stage's
repair added no hold buffer. The counts were made with::

    python3 scripts/hold_buffer_loads.py build/flow/eco/rlnc_decoder.v
    python3 scripts/hold_buffer_loads.py build/dependent/flow/final/rlnc_decoder.v

The script reads the pin directions from the kit's LEF files under
``FLOW_HOME`` and stops on any load that none of its classes takes. It
refused the bad case ``tests/cases/hold_loads_bad.v``, whose hold buffers
drive a flop's and a bank's clock pin::

    hold_buffer_loads: hold1 drives u_ingress.valid_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R), which no class takes
    hold_buffer_loads: hold2 drives u_store.g_bank[0].u_sram.u_macro/clk (fakeram_256x128), which no class takes
    hold_buffer_loads: 2 faults in tests/cases/hold_loads_bad.v, no count given

Load Pins
=========

The table counts load pins as the record *Scan Chains Ordered by Clock
Leaf* did, so a buffer with two loads counts twice and a load that is itself
a hold buffer counts as chain. Its first column is copied from that record
(build folder exp, flow of commit 8c2987c, which run signoff_third signed
off with the same 2,976 hold buffers and a lead of 55.8 ps at SS). That
netlist is no longer kept and was not counted again.

============================== ============ =========== ===========
Last load of the hold buffers  scan order   release 1.1 release 1.2
============================== ============ =========== ===========
scan input (SI), all units     545          504         504
of which ingress               231          230         230
of which egress                190          144         144
data input (D) of a flop       518          627         627
of which ingress               not counted  593         593
SRAM input pins                91           126         126
scan enable (SE)               1            1           1
gate inputs                    607          487         487
further hold buffers (chain)   1,293        1,377       1,377
load pins in all               3,055        3,122       3,122
hold buffers in all            2,976        3,100       3,100
SRAM clock lead, SS            55.8 ps      13.7 ps     13.8 ps
============================== ============ =========== ===========

The 126 SRAM input pins of both releases fall into the groups below. No
write enable, chip enable or row memory address pin is driven by a hold
buffer.

================ ============ ========= =========
Macro            Unit         Pins      Load pins
================ ============ ========= =========
fakeram7_64x256  row memory   wd_in     114
fakeram_256x128  store        addr_in   7
fakeram_256x128  store        wd_in     5
================ ============ ========= =========

Whole Buffers
=============

Each hold buffer was also followed through the hold buffers behind it to
the loads that its chain ends on, and where a chain ends on gate inputs,
through that logic to the first flop, SRAM pin or output port on each
path. The table groups the 3,100 buffers of each release by those
endpoints. The two releases give the same figures.

================================================== ======= ======
Endpoints behind the buffer                        Buffers Chains
================================================== ======= ======
SRAM input pins alone                              530     236
of which on the SRAM pin itself                    283     126
SRAM inputs and register inputs                    745     300
scan inputs (SI) alone                             666     498
ingress data inputs (D) alone                      1,060   597
ingress SI and D                                   9       8
other flop data inputs (ring node, egress, engine, 46      45
window)
output ports                                       37      37
scan enable (SE)                                   7       2
in all                                             3,100   1,723
================================================== ======= ======

The chains are one to five buffers long (1,723 first, 826 second, 419
third, 129 fourth and 3 fifth). 638 chains start at a flop output, 158 at
an input port or its input buffer and 927 at a gate output.

Findings
========

At most 1,275 of the 3,100 hold buffers stand on paths into SRAM inputs, and
530 on paths that reach SRAM inputs alone, 457 of them the row memory's
write data. Of the 745 whose logic feeds both SRAM inputs and registers, 739
reach the row memory's write data and eliminator registers. The other 1,825
pad scan links, the ingress data inputs and a few other register inputs and
ports, whose hold need does not depend on the SRAM clock. Between the
scan-order layout and release 1.1 the lead fell by 42 ps at SS while the
SRAM input pins on a hold buffer rose from 91 to 126, and the hold buffers
in all from 2,976 to 3,100. Those layouts also differ in die, pin order,
tree and the ECO's trim of the input ports, so the count does not tie the
rise of 124 buffers to the lead.

Not Checked
===========

Which endpoint sets the hold need of the 745 buffers whose logic feeds both
SRAM inputs and registers was not worked out. It would take the hold slack
of each endpoint without those buffers, and no such timing run was made. The
SRAMs' hold figures that the repair worked against come from their
typical-only views, so the SRAM share is an estimate. The scan-order figures
come from that record, whose counting script is not in the repository, so
its classes may differ from these in detail. A separate reading of the NETS
section of release 1.2's DEF gave the same load-pin counts as the netlist.
