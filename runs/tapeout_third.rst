=================================================================
Release 1.4, Third Attempt: Sizing the Tree Again After Routing
=================================================================

Run tapeout_third is the ECO stage of commit ca1d2bb on the routed
database of run tapeout_second (record *Release 1.4, Second Attempt*),
which synthesis to routing reproduce byte for byte at eight threads. The
ECO routes the sized tree, extracts it as the sign-off does, and sizes it
once more on those wires before its repair.

======================================== ============== ==============
Figure (flow's timer)                    tapeout_second tapeout_third
======================================== ============== ==============
setup WNS at SS, after the ECO           +21.1 ps       +23.4 ps
hold WNS at FF, after the ECO            +11.0 ps       +9.4 ps
setup at FF, hold at SS                  +138.1, +28.7  +140.2, +30.9
router and antenna violations            0, 0           0, 0
hold buffers trimmed off the inputs      119            116
tree cells resized                       6              9
insertion delay at SS (target 340 ps)    321.6 ps       321.6 ps
register spread at SS (target 30 ps)     43.3 ps        36.9 ps
register spread at FF (target 30 ps)     35.8 ps        33.3 ps
egress, egress ready offset at SS        -10.6, -10.1   -10.6, -10.1
======================================== ============== ==============

The second pass took three more steps and the spread at SS came down to
36.9 ps, still past its target. Its search found no single step that
lowers either end: the earliest registers sit under a dozen egress leaves
at -13 to -16 ps, and the latest under the sixteen gated branches of the
ingress chunk buffer at +15 to +19 ps. Two trials of the same ECO with
named sizes on the common buffers of each end (the egress outputs' and
FIFO gates' feeding buffers a step or two smaller, the chunk buffer gates'
feeding buffers a step or two larger) came out at 44.9 and 46.1 ps after the ECO, worse,
since a smaller buffer on a long wire there also sped up what its driver
saw. They were not taken.

After three attempts the spread at SS and FF and the egress offsets stay
open, each listed with its bound in ``flow/clock_open_tapeout.txt``, which
``make check-clocks`` reads: a figure past its listed bound fails the
check. Setup and hold meet with margin at both corners, so the spread
costs no path. The layout of this attempt is release 1.4's, and its
sign-off is recorded in *Release 1.4 Sign-off*.
