==================================================
Grade at 800 ps, First Attempt: Routing Reserve
==================================================

Run grade_first is the grade's flow of commit 81df664 (release 1.2's RTL,
the 800 ps constraints, every setting as in release 1.1) from synthesis to
the route stage, in build folder ``build/1g25``. It stopped at the route
stage's gate for detailed routing.

=============================== ============== ============== =============
Figure                          release 1.1    grade_first    grade_first
                                (at 900 ps)    (at 800 ps)    after repair
=============================== ============== ============== =============
synthesized cells               70,866         71,324
setup WNS at SS, placement      +57.8 ps       +40.9 ps
setup WNS at SS, after the tree +30.0 ps       +4.2 ps
hold WNS at FF, after the tree  +5.8 ps        +6.1 ps
setup at SS, global route       -183.3 ps      -168.1 ps
setup at SS, after the repair   +23.8 ps       -128.8 ps
on global routes
edges over capacity, repaired   2,650          4,837
=============================== ============== ============== =============

The release 1.1 column is the route stage of a build of commit 7e84448 from
an empty build folder. Synthesis at 800 ps estimated the clock missed by
13 ps, and placement and the tree stage closed setup with ideal and then
built clocks, so the miss came at global routing. The repair on global
routes brought setup to -13.5 ps (its own last line), and the route stage
then ended at -128.8 ps. The worst paths run from the engine's data stage
and the ingress write-data registers to the write-data pins of the banks,
as in the record *2:1 Die Margins and the Routing Grid*::

    u_engine.data_stage[2][218]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    516.5
    rebuffer19030/Y (BUFx3_ASAP7_75t_SL)        48.0 fF  268.1     886.4
    rebuffer21249/Y (BUFx2_ASAP7_75t_L)         17.9 fF  210.7    1097.2
    u_store.g_bank[1].u_sram.u_macro/wd_in[90]                     1218.0
    slack (VIOLATED)                                               -128.8

Three sessions on the stage's saved databases, with the stage's own
commands, found where the slack went. Setup and hold repair again on the
repaired database gave -16.1 ps and then -15.8 ps, so the hold repair did
not cost it. The incremental route after the repair
(``global_route -end_incremental``) then found an overflow of about 10,000
and rerouted the nets around it, and setup fell to -323 ps. The overflow
lay over the bank strip, twice that of release 1.1, because at 800 ps the
repair puts more and larger buffers on the banks' write-data nets.

The route stage holds back a quarter of every layer from M2 to M7 for the
router's detours. Three variants of the stage from the tree stage's
database gave these figures at global route:

================================== ============ ================ ===========
Variant                            Edges over,  Setup after the  Hold after
                                   repaired     repair           the repair
================================== ============ ================ ===========
0.25 on M2 to M7, incremental      4,837        -128.8 ps        +5.8 ps
0.25 on M2 to M7, routed again     7,293        -59.2 ps         +8.2 ps
0.25 on M2 and M3, 0.10 on M4 to   43           -71.1 ps         +6.2 ps
M7, routed again
0.25 on M2 and M3, 0.10 on M4 to   23           -17.9 ps         +7.1 ps
M7, incremental
================================== ============ ================ ===========

Holding back a tenth of M4 to M7 keeps the write-data nets direct, and the
second attempt takes that setting (``flow/settings_1g25.tcl``). M2 and M3,
where the cells' pins are reached, keep their quarter. The variants were
judged at global route only, and no detailed route was run in this attempt.
