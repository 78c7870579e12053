=============================================================
Grade at 800 ps, Third Attempt: Sizing the Routed Clock Tree
=============================================================

Run grade_third is the grade's flow of commit d9d5454 in build folder
``build/1g25``, from synthesis to the views. Its settings differ from run
grade_second only in the ECO stage's sizing of the routed core_clk tree
(record *Grade at 800 ps, Second Attempt*): the root, its loads and theirs
keep their sizes, four cells get smaller sizes before the search, and the
port groups' offset aim is 8 ps. Synthesis to routing gave databases equal
byte for byte to those of run grade_second, and an ECO stage run alone on
that routed database, at the same eight threads, gave the same ECO database
as this run.

======================================== ============== ==============
Figure (flow's timer, extracted wires)   grade_second   grade_third
======================================== ============== ==============
setup WNS at SS, after the ECO           +7.7 ps        +10.2 ps
hold WNS at FF, after the ECO            +10.3 ps       +10.3 ps
router and antenna violations            0, 0           0, 0
nets routed again in the ECO             476            368
tree cells resized in the ECO            5              9
insertion delay at SS (target 340 ps)    337.2 ps       325.1 ps
register spread at SS (target 30 ps)     34.0 ps        29.3 ps
register spread at FF                    25.5 ps        25.1 ps
worst port group offset (target 10 ps)   -7.9 ps        -6.4 ps
SRAM clock lead over the mean, SS, FF    9.7, 3.1 ps    10.2, 3.5 ps
======================================== ============== ==============

The sizing search took five steps after the named sizes, ending at a
spread of 28.6 ps by its own figures, and the ECO's routing left 29.3 ps.
``make check-clocks`` passes::

    PASS register spread core_clk SS 29.3 ps (limit 30 ps)
    PASS insertion delay core_clk SS 325.1 ps (limit 340 ps)
    check_clocks: build/1g25/flow/eco/clocks.rpt meets the clock targets

The worst path of each class on the final layout, with the views'
parasitics, one corner a session (``make FLOW=build/1g25/flow paths``):

==================== ============ ============
Class                Setup at SS  Hold at FF
==================== ============ ============
any path             +12.1 ps     +10.3 ps
factor to residual   +76.8 ps     +67.3 ps
residual to factor   +28.7 ps     +105.0 ps
ingress inputs       +13.0 ps     +13.4 ps
s_axis_tready        +48.2 ps     +46.6 ps
m_axis_tready        +82.9 ps     +29.1 ps
egress outputs       +135.5 ps    +44.0 ps
SRAM read            +67.7 ps     +163.3 ps
SRAM write           +35.9 ps     +26.3 ps
==================== ============ ============

The loop report gives the worse half at +28.7 ps (SS), +270.4 ps (TT) and
+400.2 ps (FF) for setup. Its residual-to-factor path at SS carries three
hold buffers (91 ps) that pad the row memory's write data behind the
residual register. The layout holds 3,200 hold buffers (``make
hold-buffers``) and 7,345 SLVT cells of 84,973 in its netlist (8.6%).
The SRAM figures rest on the typical-only views and are estimates.

The picture of the layout is runs/layout_release_1.3.png.
