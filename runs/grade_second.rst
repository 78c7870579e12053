============================================================
Grade at 800 ps, Second Attempt: Routed, and the Tree's Trunk
============================================================

Run grade_second is the grade's flow of commit 3f13374, which holds back a
tenth of M4 to M7 at global route (record *Grade at 800 ps, First Attempt:
Routing Reserve*), from synthesis to the ECO stage in build folder
``build/1g25``. Synthesis, placement and the tree stage gave exactly the
figures of run grade_first, since nothing before routing had changed.

=============================== ============== ==============
Figure                          release 1.1    grade_second
                                (at 900 ps)    (at 800 ps)
=============================== ============== ==============
setup at SS, global route       -183.3 ps      -398.3 ps
setup at SS, after the repair   +23.8 ps       -17.9 ps
on global routes
setup at SS, routed             +28.5 ps       +3.9 ps
hold at FF, routed              +12.4 ps       +10.3 ps
router violations               0              0
setup at SS after the ECO       +28.5 ps       +7.7 ps
hold at FF after the ECO        +7.6 ps        +10.3 ps
hold buffers after the ECO      3,100          3,279
SLVT cells after the ECO        4.2%           8.6% (7,344 of 85,052)
insertion delay at SS, ECO      324.3 ps       337.2 ps
register spread at SS, ECO      23.5 ps        34.0 ps (target 30 ps)
=============================== ============== ==============

The release 1.1 column is the build of commit 7e84448 from an empty build
folder. The flow's figures come from its own timer on extracted wires,
which read release 1.2's layout 11.5 ps lower than the sign-off did.

Setup closed at 800 ps, with the worst path on an ingress port behind five
hold buffers (153 ps at SS), so the grade needed no change of its RTL. The
clock check failed on the register spread at SS::

    MISS register spread core_clk SS 34.0 ps (limit 30 ps)
    PASS insertion delay core_clk SS 337.2 ps (limit 340 ps)

The tree's sizing in the ECO stage had left a mean insertion delay of
325.5 ps and a spread of 33.2 ps by its own figures. Its second step had
resized ``clkbuf_leaf_0_core_clk``, a load of the root buffer, so the
ECO's router laid the root net again, 4.4 fF heavier, and the stage below
it took 73.6 ps where it had taken 58.8 ps. Every register moved about
12 ps later, and the SRAMs with them.

Four variants of the ECO stage on this run's routed database gave these
figures from its clock report.

==================================================== ============ ============ ============
Variant of the tree sizing                           Mean at SS   Spread, SS   Egress at SS
==================================================== ============ ============ ============
as release 1.1 (this run)                            337.2 ps     34.0 ps      -7.8 ps
top three levels kept                                (stopped)    35.8 ps      -9.3 ps
top three levels kept, offset aim 8 ps, 40 steps     324.7 ps     32.2 ps      -9.8 ps
top two levels kept, offset aim 8 ps, 40 steps       (sized)      32.3 ps      -9.1 ps
==================================================== ============ ============ ============

The rows without a clock report stopped or were read from the sizing's own
figures. With the trunk kept, the mean stayed at 324.7 ps, but the sizing
stopped after five steps each time. The registers that set the spread sat
on many leaves at once: 289 below 314 ps, on twelve leaves of the east
branch under ``clkbuf_4_11_0_core_clk`` (the egress and the east of the
engine), and 152 above 340 ps, on the gated branches of the engine's
pipeline and the ingress buffer beats. One step on one leaf then moves
neither end. Trials on that database showed that smaller sizes on the two
sub-trunk buffers of the east branch (``clkbuf_5_25__f_core_clk`` BUFx12
to BUFx4f, ``clkbuf_5_23__f_core_clk`` BUFx12 to BUFx8) and on one early
west leaf bring the spread to 28.8 ps and the egress offset to -1.9 ps,
with the mean at 325.0 ps. Larger clock gates did not help: ICGx5 in
place of ICGx4 on the engine's pipeline gate widened the spread to
34.5 ps.
