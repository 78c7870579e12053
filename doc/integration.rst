=========================================
RLNC Decoder Partition: Integration Notes
=========================================

``rlnc_decoder`` is delivered as one flat hardened block with its 18 SRAM
macros inside and no sub-block. The top places eight instances of it. Each
instance runs core_clk at 900 ps and ring_clk at 10 ns, routes its signals
on M1 to M7 and takes its supply at M7 pins. The figures below come from
the layout that run signoff_fifth signed off and from the sign-off report
of that run.

1. Hand-off Views
=================

``make views`` writes the views of the routed block into
``build/flow/views/``. Each corner is handled in a separate session with
only that corner's Liberty loaded, which writes the SPEF of the corner and,
at SS and FF, its timing model. The residual-loop report of each corner
then times that SPEF. A last session writes the abstract, the netlist and
the constraints of each mode, lists the views with their sizes in
``views.rpt`` and stops if one of them is missing. The GDS and the written
pin order are copied in beside them. No view is kept in the repository.

The views are listed below.

================================ ==========================================================
File                             Content
================================ ==========================================================
rlnc_decoder.gds                 layout with the layouts of the cells and macros merged in
rlnc_decoder.lef                 abstract with outline, signal pins, M7 supply pins and
                                 obstructions
rlnc_decoder.v                   routed netlist without tap and filler cells
rlnc_decoder_pin_order.txt       written pin order of the layout (section 3.1)
rlnc_decoder_func.sdc            mode func as the timer holds it, with the port budgets
                                 bound to their reference pins
rlnc_decoder_shift.sdc           mode shift, written in the same way
rlnc_decoder_SS.lib              timing model of mode func at SS
rlnc_decoder_FF.lib              timing model of mode func at FF
rlnc_decoder_SS.spef             extracted parasitics, written in the SS session
rlnc_decoder_TT.spef             extracted parasitics, written in the TT session
rlnc_decoder_FF.spef             extracted parasitics, written in the FF session
rlnc_decoder_loop_SS.rpt         residual-loop paths at SS (section 2)
rlnc_decoder_loop_TT.rpt         residual-loop paths at TT
rlnc_decoder_loop_FF.rpt         residual-loop paths at FF
================================ ==========================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics to the rounding of a few values. The typical corner has a
SPEF and a loop report but no model. The SDC files keep the port drivers
and loads with which the block was closed, and their driving cells name no
library, so that a session at either corner reads them. Two further
reports, ``rlnc_decoder_scan_links_SS.rpt`` and
``rlnc_decoder_scan_links_FF.rpt``, time the lockup-latch links of mode
shift (section 4.3).

1.1 View check
--------------

``make views`` ends with ``scripts/check_views.py``, which reads the views
with the final DEF and fails on any of the faults below. A view that
cannot be read fails the check as well.

=================== ==================================================================
Item                Fault
=================== ==================================================================
files               a view of the table above missing or empty
GDS                 no GDSII header record
abstract            a SIZE other than the die of the DEF, a port without a PIN, a PIN
                    that is no port, a PIN without a shape, or an obstruction over
                    the whole die on a pin layer
pin order           a signal pin with more than one shape, off the edge, layer or
                    position of the written pin order by more than 1 nm, or not
                    0.024 um wide and 0.384 um deep, or a port on one side only
loop reports        no slack table, or a table without one of its rows
models              a port without a pin, a port other than the clocks and
                    ``scan_en`` without an arc to core_clk or ring_clk, or a clock
                    with no arc
corners             SS and FF models with different clock-to-output arcs, or an
                    arc that is not slower at SS than at FF
=================== ==================================================================

``make views-fails`` runs two bad cases and fails unless each is refused
for its intended fault. ``views-models-fails`` gives the check the FF model
in place of the SS one, which must be refused for its clock-to-output arcs.
``views-pins-fails`` gives it a copy of the abstract with the pins of
``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` traded, which must be refused
for both pins against the written pin order.

2. Residual-Loop Timing
=======================

The eliminator applies one pivot a cycle. The residual register forms the
next factor through a column select, one multiply and an XOR, and the
factor register updates the 512-bit residual through a broadcast, an
AND-XOR and an XOR (*RLNC Decoder Partition: Design Specification*,
section 4.2). The two halves of this loop set the clock.

The table gives the worst slack in ps of each part of the loop at each
corner, from the loop reports of run signoff_fifth. Each corner is timed
on its SPEF with the functional constraints and propagated clocks.

====================== ========== ========== ========== ========== ========== ==========
Path                   SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
====================== ========== ========== ========== ========== ========== ==========
residual to factor     42.3       222.0      297.9      148.5      440.3      106.8
factor to residual     100.3      161.0      338.0      106.1      465.4      73.7
residual to residual   154.4      126.6      407.8      81.9       543.7      55.5
====================== ========== ========== ========== ========== ========== ==========

None of these paths passes through an SRAM, and none of the slacks is an
estimate.

3. Outline and Pins
===================

The die is 349.920 x 174.960 um (2:1, 61,222 um2). Its outline is given
below.

================= ======================== ===================================
Item              Value                    Note
================= ======================== ===================================
Die               349.920 x 174.960 um     origin at the south-west corner
Core              340.848 x 170.640 um     origin at (4.320, 2.160) um
West margin       4.320 um                 80 sites
East margin       4.752 um                 88 sites
South, north      2.160 um                 8 rows
margin
================= ======================== ===================================

3.1 Signal pins
---------------

Every signal pin is one rectangle on a track of its layer, 0.024 um wide
along the edge and 0.384 um deep into the die. The pins are placed from a
written pin order, which goes with the views and gives the position of
each bit. Positions are pin centres along the edge, measured from the
south-west corner of the die (y on the west and east edges, x on the south
edge).

The pin groups are listed below by edge. The north edge has no pins.

====== ===== ============================================ ========== ========================
Edge   Layer Ports, in order                              Pitch      Stretch
====== ===== ============================================ ========== ========================
west   M4    s_axis_tvalid, s_axis_tlast, s_axis_tready,  0.576 um   6.012 to 80.892 um
             s_axis_tdata[0:127]
east   M4    m_axis_tready, m_axis_tvalid, m_axis_tlast,  0.576 um   6.012 to 80.892 um
             m_axis_tdata[0:127]
south  M5    scan_in[k], scan_out[k], k = 0 to 15         4.800 um   12.588 to 336.924 um
south  M5    scan_en, core_clk, core_rst_n                2.400 um   172.572 to 177.372 um
south  M5    ring_in_valid, ring_in_data[0:15],           0.384 um   210.828 to 224.268 um
             ring_rst_n, ring_clk, ring_out_data[0:15],
             ring_out_valid
====== ===== ============================================ ========== ========================

The stream pins lie below the bank strip. At a pitch of 12 M4 tracks they
leave 11 free tracks between neighbours for wires of the top. Each scan
pair stands at the foot of the stripe of the core that holds its chain,
scan_in[k] on the M5 track nearest 4.32 + 21.303 (k + 0.5) - 2.4 um and
scan_out[k] 4.8 um east of it. The ring enters from the previous node at
the west end of its group and leaves for the next node at the east end.

3.2 Supply pins and the layers above
------------------------------------

VDD and VSS are pins on the M7 straps of the block grid. There are 32
straps of each, 0.544 um wide at a pitch of 10.8 um, running north to south
from y = 2.151 to 172.809 um. Each VSS strap lies 0.544 um west of a VDD
strap, and the first pair spans x = 6.048 to 7.680 um. The top lands its M8
straps on them across their length.

The block routes signals and supply on M1 to M7 and has no shape on M8 or
M9. The abstract obstructs M1 to M7 with the shapes of the block merged,
which leaves gaps between them. The block was extracted without wires of
the top in those gaps or above it. The top therefore keeps its cells and
its M1 to M7 wires out of the outline and routes over the block on M8 and
M9 only. The coupling of such M8 wires to the M7 straps and wires of the
block is in no view, and the top keeps them to its supply straps and to
nets that can take that coupling.

4. Clocks
=========

The top drives core_clk into its pin at 174.972 um, in the middle of the
south edge, where the tree of the block starts from a BUFx16f root.
ring_clk enters at 217.740 um, in the middle of the ring group, and drives
a separate tree. In mode func the two clocks are asynchronous. The
register crossing between them is closed inside the block with two-flop
synchronizers and held data, and the top needs no relation between them.

4.1 Insertion delay
-------------------

The table gives the insertion delay of each tree from its pin, on the
routed block with extracted parasitics at the ECO stage of run
signoff_fifth. The arrival at a clock pin is taken midway between its
early and late arrival, and the skew is the spread over the registers.

======== ====== ========== ========== ========== ========== ========== ================
Clock    Corner Registers  Mean       Earliest   Latest     Skew       SRAM clock pins
======== ====== ========== ========== ========== ========== ========== ================
core_clk SS     13,933     324.3 ps   315.6 ps   339.2 ps   23.5 ps    310.6 ps (17.2)
core_clk FF     13,933     177.9 ps   166.3 ps   192.2 ps   25.9 ps    173.2 ps (7.2)
ring_clk SS     216        104.3 ps   94.1 ps    105.1 ps   11.0 ps
ring_clk FF     216        56.3 ps    50.7 ps    57.1 ps    6.4 ps
======== ====== ========== ========== ========== ========== ========== ================

The SRAM column gives the mean arrival at the 18 macro clock pins, with
their spread in parentheses. The macros are clocked 13.7 ps (SS) and
4.7 ps (FF) ahead of the register mean.

The design specification (section 7.1) limits the insertion delay at SS to
340 ps and the register skew at SS and FF to 30 ps. The register mean of
core_clk at SS is 324.3 ps and meets its limit. The skew of core_clk meets
its limit with 23.5 ps at SS and 25.9 ps at FF, once the ECO has sized the
tree (design specification, section 6.1). The skew of ring_clk meets it at
both corners, with 11.0 ps at SS and 6.4 ps at FF.

The top tree must deliver core_clk to the pin earlier than to the top
registers by the register mean of the block at each corner, so that the
registers of the block are clocked together with the top registers that
face them. The same holds for ring_clk. A top that times the block from
its Liberty models finds the insertion delay inside the arcs of the models.

4.2 Port register groups
------------------------

The port budgets count from the register nearest the mean (section 5).
The offset of a port register from the mean therefore adds to or takes
from the block side of its port paths. The offsets of the port register
groups, from the same report, are given below as the mean of the group with
its range. A positive offset is a later clock.

============= ======== ========= ========================== ==========================
Group         Clock    Registers Offset at SS               Offset at FF
============= ======== ========= ========================== ==========================
ingress       core_clk 130       -0.3 (-3.8 to +6.7) ps     +4.2 (+0.4 to +7.8) ps
ingress_ready core_clk 1         -0.6 ps                    +4.2 ps
egress        core_clk 130       -4.6 (-8.0 to -0.6) ps     -5.0 (-9.1 to -2.5) ps
egress_ready  core_clk 148       -4.4 (-8.0 to -0.6) ps     -4.8 (-9.1 to -1.3) ps
ring_in       ring_clk 62        +0.1 (-1.2 to +0.8) ps     0.0 (-1.1 to +0.6) ps
ring_out      ring_clk 17        0.0 (-0.6 to +0.2) ps      +0.1 (-0.3 to +0.4) ps
============= ======== ========= ========================== ==========================

The ingress group holds the registers that capture ``s_axis_tdata``,
``s_axis_tvalid`` and ``s_axis_tlast``, and ingress_ready the one that
drives ``s_axis_tready``. The egress group drives ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast``, and egress_ready holds the
registers that ``m_axis_tready`` reaches. The ring groups capture and drive
the ring ports.

The design specification (section 7.1) holds the mean offset of each group
within +-10 ps at SS and FF. Every group meets it at both corners, the
largest offsets being egress at FF (-5.0 ps) and at SS (-4.6 ps).

4.3 Clocks in scan shift
------------------------

In mode shift the tester drives core_clk and ring_clk from one 100 MHz
timing edge, both rising at 0 and falling at 5 ns, in phase at the pins
(design specification, section 6). The shift constraints define the two
clocks in this way. The chain that holds the ring section passes between
the clocks on the links out of its two lockup latches, which keep at least
4,407.7 ps of setup slack and 4,790.9 ps of hold slack at SS and FF in the
link reports of run signoff_fifth. Any skew that the top puts between the
two clock pins is taken from these slacks.

5. Port Budgets
===============

A budget is the part of the clock period left to the logic and wires
outside the block. It is counted from the clock edge at the reference
register of the block, and the path inside the block from or to the pin
takes the rest. The budgets are given below, each for input and output
delay alike.

========== =============================================== ========= ========== ===========
Interface  Ports                                           Clock     Budget     Of period
========== =============================================== ========= ========== ===========
ingress    s_axis_tdata, s_axis_tvalid, s_axis_tlast (in), core_clk  585 ps     65%
           s_axis_tready (out)
egress     m_axis_tdata, m_axis_tvalid, m_axis_tlast       core_clk  360 ps     40%
           (out), m_axis_tready (in)
ring       ring_in_data, ring_in_valid (in),               ring_clk  4.5 ns     45%
           ring_out_data, ring_out_valid (out)
scan       scan_en, scan_in (in), scan_out (out)           core_clk  405 ps     45%
========== =============================================== ========= ========== ===========

In mode shift each port has 4.5 ns of the 10 ns period of its clock. The
minimum delay of all ports is 0. An input must not change before the clock
edge at the reference register, and an output changes no earlier than that
edge. The paths of the top therefore carry their hold time and any
lateness of the top clock against the reference. The resets have no
clocked budget (section 7.2).

The reference register of each clock is the register whose clock arrival
lies nearest the mean of its clock at all corners, that is, the one whose
largest distance from the mean over SS and FF is least. The written SDC
files bind each budget to its clock pin with ``-reference_pin``, and time
the block from its netlist and SPEF without the script that chooses it. The
reference pins of run signoff_fifth are listed below.

======== ====================================================================
Clock    Reference clock pin
======== ====================================================================
core_clk ``u_ingress.g_buffer_beat[10].beat[19]$_DFF_P_/CLK``
ring_clk ``u_ring_node.reply_data[8]$_DFFE_PP_/CLK``
======== ====================================================================

5.1 What the models leave out
-----------------------------

The Liberty models describe mode func at SS and FF. They leave out three
things, which the top supplies itself or times from the netlist.

* The ``set_max_delay`` bounds between core_clk and ring_clk, which the
  model writer does not carry. The crossing lies wholly inside the block
  and is closed there, and the top relies on no model arc for it.
* Arcs from ``scan_en``, which mode func holds at 0. Mode shift has no
  model, and the top times it from the netlist, the SPEF and the written
  shift SDC.
* The drivers of the input ports. The models were written with the
  functional constraints read without their driving cells. Their arcs
  start at the pins, and the drivers of the top apply.

6. Power and IR Drop
====================

The sign-off measures power at TT in mode func, with the activity of its
workload run at the functional periods: 117.7 mW in run signoff_fifth.
The sign-off gives the total only. Its make-up by group below comes from
the project's own script over the same workload (``make workload-power``,
the routed netlist of run signoff_fifth simulated with the cell models and
no delays), whose total lies within 1% of the sign-off's.

==================== ========================================
Group                Power, whole workload
==================== ========================================
registers            11.77 mW
combinational        7.92 mW
clock                6.07 mW
SRAMs (estimate)     92.38 mW
total                118.14 mW
==================== ========================================

The SRAM share rests on the typical-only Liberty of the macros and on a
stated 2.0 mW per bank and 1.2 mW per row macro.

The static drop of the block is computed from that power with the supply
fed at its M7 pins, and is held to 3% of the supply on each rail. The grid
of the top drops further on the way down to those pins, and the two drops
add. The M8 and M9 grid of the top may therefore drop no more than 3% less
the drop of the block at each instance. The figures of run signoff_fifth
are given below. They are estimates, as is the power they rest on.

====== ============================== ==============================
Rail   Drop of the block, fed at M7   Left to the grid of the top
====== ============================== ==============================
VDD    0.61%                          2.39%
VSS    0.68%                          2.32%
====== ============================== ==============================

6.1 Back-substitution stretch
-----------------------------

The sign-off figure is the average over the whole workload. While a repair
is solved, back-substitution keeps the payload engine and the bank crossbar
busy, and power and drop stay above that average for the length of the
stretch. The table compares the stretch of the workload case of erasures
with full-window repairs with the whole run.

=========== ================================ ============================
Figure      Whole workload                   Back-substitution stretch
=========== ================================ ============================
power       118.14 mW (sign-off 117.7 mW)    119.99 mW
drop, VDD   0.67% (sign-off 0.61%)           0.67%
drop, VSS   0.76% (sign-off 0.68%)           0.75%
=========== ================================ ============================

Both columns come from ``make workload-power`` and ``make repair-power`` on
the layout of run signoff_fifth, where they equal those on the layout of
run signoff_fourth to 0.01 mW. The stretch runs from the bench's change
to the case of erasures with full-window repairs to the end of the run
(18,787.5 to 37,927.8 ns). Its power lies only 1.6% above the whole run's.
The script's solver reads the drop some 10% higher than the
sign-off's on the same power, so its drops are the more pessimistic ones.
All these figures rest on the typical-only SRAM views and are estimates.

The grid of the top is sized for the stretch rather than the average,
since any instance may be in one.

7. Test
=======

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
stitched after placement in one stripe of the core each and ordered by
clock leaf once the trees are built. ``scan_en`` at 1 selects the scan
input of all 14,143 scan flops and holds the 36 clock gates open. It is the
only test control, and the block has no test-mode pin. ``scan_out`` is tied
low in the RTL and connected by the layout, and the chains exist only in
the netlist.

The chains of run signoff_fifth, the same as those of run signoff_fourth,
are listed below.

================= ========== ========== ============== =================
Chains            Flops      On         Lockup         Output
                             ring_clk   latches
================= ========== ========== ============== =================
chain 0           883        0          0              inverted
chain 8           884        213        2              not inverted
the 14 others     884        0          0              not inverted
================= ========== ========== ============== =================

The scan flops (SDFH) have only the inverting output QN, which drives the
scan input of the next flop, and each flop passes the pattern on inverted.
A chain of odd length gives out its scan input inverted, and one of even
length gives it out unchanged. The port buffers and the lockup latches do
not invert.

The 216 ring_clk registers of section 4.1 are the 213 flops of chain 8, the
two flops of the ring reset synchronizer and the lockup latch behind the
ring section.

Chain 8 holds the ring_clk flops as one section between two lockup latches
(DLLx1), and begins and ends on core_clk like the others. Each latch is
clocked by the clock that launches into it, core_clk ahead of the section
and ring_clk after it. A latch is open while its clock is low. It passes
the state of the last flop half a period after the launching edge and holds
it across the next rising edge.

7.1 Shift
---------

In mode shift the tester holds ``scan_en`` at 1 and both resets inactive,
and drives both clocks as section 4.3 describes. ``scan_en`` is static in
both modes, 0 in mode func and 1 through shift. Its paths are timed only in
mode shift, at 4.5 ns of the 10 ns period, and the tester changes it only
with the clocks at the shift period. The six flops of the three reset
synchronizers (one for each reset, and one that carries the core reset to
ring_clk in the register crossing) are asynchronous flops with no scan twin
and lie on no chain.
With both resets held inactive, the synchronized resets stay released
while the chains shift.

7.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its domain,
and the top may drive them from any clock. Their wires inside the block are
bounded to 900 ps from the pin, and their hold is not checked. The behavior
of each domain in and after reset is given in the *RLNC Decoder Interface
Specification*, section 6.

8. Estimates
============

The SRAM macros have timing and power views at the typical corner only.
The figures below rest on them and are estimates.

* Every path through a macro, at SS and FF alike, under a 10% derate in
  place of the 5% of the cells. These are the SRAM write, address and read
  paths inside the block. No port arc of the models passes through an
  SRAM, since each port meets a register first.
* The SRAM share of the power (section 6).
* The static IR drop, whose SRAM currents come from that power, and the
  figures of the back-substitution stretch.

9. Release 1.3, the 1.25 GHz Grade
==================================

Release 1.3 is delivered in release 1.2's slot: the same outline, 18
macros, pins, pin order, pin shapes and M7 supply pins, and the same
ports, registers and cycle counts. Its sign-off holds ports, pins, pin
order and outline to release 1.2's final layout, and its views check
compares its abstract with release 1.2's pin for pin. The figures below
come from run signoff_grade_second and from the ECO stage of run grade_third,
whose layout it signed off.

``make views-1g25`` writes the same views as section 1 into
``build/1g25/flow/views/``, from the grade's constraints. The top changes
only what follows from the period.

=============================== ==================== ====================
Item                            Release 1.2          Release 1.3
=============================== ==================== ====================
core_clk period                 900 ps               800 ps
Ingress input and output delay  585 ps               520 ps
Egress input and output delay   360 ps               320 ps
Register mean insertion, SS     324.4 ps             325.1 ps
Register mean insertion, FF     177.9 ps             176.6 ps
SRAM clock pins, mean, SS       310.6 ps             314.8 ps
Power at the workload           117.77 mW            128.09 mW
Drop of the block, VDD and VSS  0.61%, 0.68%         0.76%, 0.74%
=============================== ==================== ====================

The top tree delivers core_clk to the pin earlier than to the top's
registers by the block's register mean, as in section 4.1. The power and
the drop are estimates on the typical-only SRAM views, and the drop left
to the top's grid is 3% less the block's own at each rail. Eight channels
of the grade draw about 83 mW more than eight of release 1.2.
