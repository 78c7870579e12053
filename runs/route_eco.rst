=============================================
Timing ECO on the Extracted Routed Design
=============================================

The first layout with the chains ordered by clock leaf (build folder
``exp``, RTL of commit 859dfe4) met timing after the repair on global
routes, but missed setup after detailed routing on the 129 flops behind the
ingress input ports::

    repaired_setup_slow_ps   -0.1
    repaired_hold_fast_ps    0.2
    setup_wns_slow_ps        -23.1
    setup_tns_slow_ps        -1368.2

On the extracted wires the worst path read -38.8 ps, from
``s_axis_tdata[69]`` to ``u_ingress.boundary_data[69]``. It carried six hold
buffers, 246 ps at SS, and still held hold at FF by +44.0 ps, so it had been
padded far past need. The 128 data bits and ``s_axis_tlast`` were the only
failing endpoints.

Two facts combine here. The boundary flops hang at the west edge on long
clock branches, so against the reference pin of the port budgets
(``u_ingress.head_active``) they are clocked 56 ps early at SS and 44 ps
late at FF, and their input paths need hold delay at FF that costs twice as
much at SS. And the repair on global routes reads the clock wires well late.
The tree stage's clock report against the two routing stages shows it:

===================================== ========== ========== ==========
core_clk registers                    tree       global     extracted
===================================== ========== ========== ==========
mean latency at SS                    394.3 ps   425.6 ps   379.1 ps
skew at SS                            59.7 ps    97.5 ps    43.9 ps
mean latency at FF                    203.4 ps   221.7 ps   197.8 ps
skew at FF                            41.3 ps    68.2 ps    41.1 ps
===================================== ========== ========== ==========

With twice the real skew, the hold repair on global routes padded the
boundary paths for a late capture clock that the extracted wires do not
show.

``flow/eco.tcl`` is now the last timing stage. It reads the routed
database, extracts the wires with the kit's rules, repairs setup (5 ps
margin) and hold (3 ps margin, the scan links included) on those figures,
keeps unchanged cells locked while the new and resized ones are legalized,
destroys the wires of each net whose pins, masters or places changed, and
routes those nets again. On this layout it resized 537 cells and added 7
hold buffers, and 708 nets were routed again, in 36 s at 8 threads.

===================================== ============ ============
Figure                                routed       after ECO
===================================== ============ ============
setup WNS at SS                       -38.8 ps     +4.9 ps
setup TNS at SS                       -3,976.9 ps  0
hold WNS at FF                        +7.8 ps      +7.8 ps
router violations                     0            0
antenna violations                    0            0
===================================== ============ ============

The setup figures are the ECO stage's own extraction, which is not
sign-off's; the sign-off run of this flow is recorded in signoff_third. The
ECO leaves the clock tree and every other wire as routed.

A further run left hold wholly to the ECO, with no hold repair on global
routes (same RTL and flow otherwise, build folder ``exp``). It stopped at the
route stage's gate before detailed routing, with setup at -39.3 ps on global
routes after repair, on a bank write path (``u_engine.data_stage[2][101]``
to ``wd_in[101]`` of bank 2) through an SLVT inverter of 291 ps on a long
channel wire; hold read -39.5 ps there, as expected without repair. The
hold repair on global routes was kept, and the flow is as in the first run
above.
