===================================
Pin Access at a Trial Top
===================================

A trial top was built around the block's abstract to see whether a parent
can route to every signal pin. The block sits in it as a fixed macro in N
orientation, with its origin on the 0.048 um grid of the M4 and M5 tracks,
in a die that is 17.28 um larger than the block on every side. Each of the
333 signal pins is wired to its own BUFx2_ASAP7_75t_R, and the buffer's other
pin to a port on the die edge that faces the block pin. The block's supply
pins stay open and the top has no power grid. Further set-ups varied the
margin (4.32 to 34.56 um), wired the ports straight to the block pins with
no buffer, placed two copies side by side, linked the ring outputs of each
copy to the ring inputs of the other (with buffers but no ports on the other
pins), and moved the block 0.024 um off the track grid. The trial top and its
scripts are not kept in the repository.

The layout tool placed the ports on M4 (west and east) and M5 (south) and the
buffers by global and detailed placement, then routed the signals on M2 to M7
with global_route (layer adjustment 0.25, as in the platform) and
detailed_route at 4 threads. The counts below are those of drt::check_drc on
the routed top. The block has no shape on M8 or M9.

Two abstracts were probed. The signed-off one (SHA-256 537ed110) comes from
the signed-off layout. The other (SHA-256 56a1409c) comes from the layout
that places the pins by the written pin order (run "west 4.320 um, east
4.752 um" in 2:1 Die Margins and the Routing Grid), and was written again
from that run's database with the same result. They differ at their pins as
follows.

================================= ===================== =====================
Item                              Signed-off abstract   Pin-order abstract
================================= ===================== =====================
block size                        345.168 x 174.960 um  349.920 x 174.960 um
pin size                          0.024 x 0.084 um      0.024 x 0.384 um
closest pins, west and east (M4)  0.096 um              0.576 um
closest pins, south (M5)          0.096 um              0.384 um
block metal behind the pins       from 0.084 um         from 0.384 um
                                  (0.131 um west)
================================= ===================== =====================

Results
=======

The router's violations after detailed routing are given for each set-up.

=================================================== ================== ==========
Set-up                                              Signed-off         Pin order
=================================================== ================== ==========
one copy, buffers, margin 17.28 um                  1                  0
one copy, buffers, margin 8.64 um                   1                  0
one copy, buffers, margin 4.32 um                   1                  0
one copy, buffers, margins 12.96 and 25.92 um       not run            0
one copy, ports wired to the pins, margin 17.28 um  1                  0
one copy, ports wired to the pins, margin 8.64 um   1                  4
one copy, ports wired to the pins, margin 4.32 um   1                  8
ports wired to the pins, margins 12.96, 25.92 um    not run            0
two copies, buffers, margin 17.28 um, gap 17.28 um  2                  0
two copies, buffers, margin 34.56 um, gap 8.64 um   2                  0
two copies, ring wired copy to copy, no ports       2                  0
one copy, buffers, 0.024 um off the track grid      no route, 27 pins  0
                                                    without access
=================================================== ================== ==========

An earlier trial top, whose scripts were not kept, had left 10 violations.
These set-ups left one for each copy of the signed-off abstract, and always
at the same pin.

Signed-off abstract
===================

The one violation lies inside the block at ``ring_out_data[3]`` (block
coordinates x 212.952 to 213.000 um, y 0 to 0.084 um, beside the pin's east
side and as deep as the pin). The report of the first set-up reads::

    violation type: Metal Spacing
            srcs: net:n_0_160 inst:u_block_0
            bbox = (230.2320, 17.2800) - (230.2800, 17.3640) on Layer M5

The south pins of this abstract are 0.084 um deep and stand two M5 tracks
apart, and the block's own metal begins right at their inner end. One M5
obstruction as deep as the pins joins the 47 pins between x = 212.352 and
221.976 um. Behind ``ring_out_data[3]`` it runs on into a block M5 shape
0.792 um wide that reaches 2.2 um into the block. Block M4 metal lies under
these pins from y = 0.048 um, and block M6 metal lies over
``ring_out_data[3]`` and its two neighbours from y = 0.064 um. The top wire
can therefore only meet the pin end-on along its own M5 track, and it stops
0.024 um inside the pin, within that obstruction. With any one of the three
M5 rectangles that make up the obstruction around the pin (the band, the
0.047 um strip behind the pin and the wide shape) taken out of a copy of the
abstract, the violation went away. Those rectangles are the block's real
metal, so taking them out locates the fault but does not fix it. The same
crowding makes the pins depend on the grid. With the block 0.024 um off the
track grid, 27 pins had no access point and the router stopped before
routing.

Fix
===

The fix is the written pin order as the new layout places it. Its pins are
0.384 um deep and 0.576 um apart on the west and east edges (twelve M4
tracks), and at least 0.384 um apart on the south edge (eight M5 tracks). The
block's own metal then starts no nearer than 0.384 um to the edge. Every
set-up with a cell in front of each pin, or with the ring wired from copy to
copy, routed with no violation, also 0.024 um off the track grid. The
obstruction that the abstract still draws between the pins along each edge
did no harm.

Only ports wired straight to the pins from a die edge 8.64 um away or less
left violations (end-of-line keepout on M4 and M5, two or four pins per run),
and only where the top wire was one straight segment from the port into the
pin. The 8.64 um set-up reports, for example::

    violation type: Lef58EolKeepOut
            srcs: net:n_0_320 inst:u_block_0
            bbox = (281.6160, 9.0240) - (281.6160, 9.0240) on Layer M5

Each mark sits on a corner of a pin's inner end, where the abstract draws the
pin's own block metal as obstruction. That metal is either a copy of the pin
(24 pins have one), a piece inside the pin, or a wire of the pin's width that
continues the pin in line from its end (0.035 to 4.2 um long). A copy of the
abstract was made with the 35 obstruction pieces that lie inside pins (the 24
copies among them) left out, and with the 10 in-line wires cut back by
0.048 um from the pin's end (the two shorter than that left out). It routed
with no violation in eight set-ups: ports wired to the pins at margins 4.32,
8.64 and 17.28 um, buffers at 4.32 and 17.28 um, buffers 0.024 um off the
grid, two copies, and the ring wired from copy to copy. A gap of 0.048 um on
the pin's own track is too short for another net's wire or via on that
layer. The same change does not clear the signed-off abstract, whose fault
has the other cause above.

A parent should place the block with its origin on the 0.048 um grid. A
mirrored copy puts the pins half a track off that grid and was not tried.
