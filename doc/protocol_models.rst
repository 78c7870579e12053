=======================
Window Protocol Models
=======================

The window protocol of the *RLNC Decoder Partition: Design Specification*
(section 5) is checked by two Murphi models in ``model/murphi``. The models
were written from the specification while the window control's RTL was
being written, and the jump limit that they found (section 6.1) was added to
the specification, the reference model and the RTL afterwards. ``window_messages.m`` holds the units as processes that pass
messages, and a message that a unit does not expect in its state is an
error. ``window_pipeline.m`` holds the same units as registers that all
advance on one clock, with the tables that the window control reads in one
cycle and writes in a later one. Both check slot ownership, payload data,
release order and deadlock freedom at the smallest size at which requests
collide, and that the faults of the design review's findings 1 to 5 cannot
occur.

``make model`` runs them outside CI. It needs Rumur (``apt-get install
rumur``) and fails with a message if it is missing. For each model it
generates C with ``rumur``, compiles it with ``cc -O2 -mcx16`` and runs it
for at most 300 s. An error, a crash or the time limit fails the target.
Build products and logs go to ``build/model``. ``MODEL_THREADS`` sets the
checker's threads (4 by default).

1. Abstraction
==============

Both models use the same abstraction of data and sequence numbers.

* Rows are vectors over GF(2). Elimination is exact, so rank, dependence,
  resolution and the row that a sweep leaves are those of a real decoder.
  The scale ``a`` is always 1, so no job has a scale-only pass.
* A payload is the set of sources that it sums. The ingress writes the
  packet's set, an engine pass adds a source slot's set to the target's, and
  bytes that no whole packet wrote are marked as junk. A released payload
  must be the single source named.
* Sequence numbers are stored relative to the window base B, so B itself is
  always 0. A move of B by k turns every number and payload back by k and
  the column tables by k modulo the window, as the hardware's column index
  would. Serial arithmetic is kept over the small sequence space.
* Slots form a symmetric set, which the checker reduces.
* A field that is not in use is undefined, so that it does not multiply
  the states.

2. Sizes
========

The sizes below are the smallest at which the requests of interest meet.

=================== ========== ========== ======================================================
Item                Messages   Pipeline   Reason
=================== ========== ========== ======================================================
Window columns      3          3          a sweep can be reduced during a packet's tlast wait and
                                          change a row that packet used (review finding 4)
Payload slots       3          3          as many as columns, so a header can depend on a slot
                                          held by a released column (review finding 3)
Sequence space      18         18         smallest even multiple of 3 in which a full-window
                                          slide stays in the newer half of the last release
Engine lanes (R)    1          1          jobs of two passes, so slots return between passes
Job queue           2          2          a packet's job and a sweep's job queued together
Release queue       1          1          a release waits for the egress
Chunk pairs a slot  one step   2          reads and writes of one slot overlap in time
Egress FIFO         none       2 beats    the egress backs up into the release queue
=================== ========== ========== ======================================================

The source of the message model sends window starts of B, B+1 and B+3 with
every nonzero vector, a start of B-1 with a coefficient for B-1, and a start
of B+7, which is past the jump limit of finding 1 below. These give packets
for the window, slides of one column and of the whole window, and stale
packets. The source of the pipeline model sends starts of B and B+1 with
every nonzero vector.

3. Properties
=============

The properties are checked as follows in both models.

=============== ========================================================================================
Property        Check
=============== ========================================================================================
Ownership       A payload write finds its slot allocated to its packet, and no engine pass or release
                read pending on it. A pass or a release read finds its slots allocated. A slot
                returns to the free list only when nothing names it: no column, packet, factor list,
                job, write-back or release. A slot is never dropped twice.
Data            A released payload is the source named. At the end of each job the target holds the
                sources of the row that the eliminator made. A resolved column whose slot has no
                pending write holds its own source.
Order           Each release is newer, in serial arithmetic, than the one the sink saw before it,
                until the first release after a flush.
Decoding        A column is declared lost only if the rows held do not determine it. A packet is
                called redundant only if the rows held already span it (review findings 2 and 5).
Deadlock        In every state but the idle, empty one, with the source stopped after its current
                packet, the next step of a fixed order of the model's own actions (in the pipeline,
                the next clock cycle with the sink ready) must exist and lower a count of the work
                left. The idle flush is the only flush used.
Form            Pivoted rows stay in echelon form by age. Columns behind the release pointer stay
                pivoted until they retire.
=============== ========================================================================================

The deadlock check proves that the idle, empty state is reachable from every
state, because each step of the fixed order is a transition of the model and
the work count cannot fall below zero. Rumur's own liveness check was tried
first. Its proof phase confirmed about 800 states a second against 5 million
open ones and was dropped.

4. What the Models Leave Out
============================

The message model leaves out the following.

* Cycle timing. Each message is one step, and the eliminator reduces an item
  in the step that issues it.
* A ring flush while a job, a release or a sweep is in flight. A ring flush
  is taken at any other point of a packet. The idle flush starts only when
  traffic has settled.
* A wrong length on a packet that was discarded, which acts as a good
  tlast, and a packet that ends before beat 4, which never reaches the
  window control.
* Scale-only engine passes (GF(2)).
* The counters. A packet dropped as redundant at its header and one found
  dependent at its reduction are told apart, but neither is counted, so the
  models are the same for releases 1.1 and 1.2.

The pipeline model also leaves out the following.

* Wrong-length packets and the ring flush.
* Slides of the whole window. They are in the message model.
* The crossbar's bank-pair arbitration and the 3-bit pass phase counter.
  Ingress writes and release reads take one chunk pair a cycle, and passes
  start on any cycle.
* Source idle cycles inside a packet, except before the tlast beat, which
  the source may hold back for any number of cycles.
* A sink that drops ready at random. The sink is either always ready or
  ready one cycle in three, chosen at reset.
* One payload beat stands for one chunk pair, and the chunk buffer holds one.

5. Results
==========

The last run of ``make model`` gave the results below, on 4 threads of this
machine with Rumur 2025.02.02 and GCC 12.4. Compilation took a further 15 s
for each model. Earlier runs of the same files took up to 194 s and 135 s.

================== ============ ========= ========
Model              States       Run time  Result
================== ============ ========= ========
window_messages    18,955,872   182 s     passed
window_pipeline    9,201,089    126 s     passed
================== ============ ========= ========

6. Findings
===========

6.1 Rules 2 and 3 let the window pass the newer half of the last release
--------------------------------------------------------------------------

Rule 2 slides the window to any W up to 2^15 - 1 newer than B, and rule 3
sets B to any W newer than the last released source L. The newest column,
W + 63, can then be 2^15 or more past L, and its release does not read as
newer than L. With rules 2 and 3 as written, and coefficients outside the
window taken as stale, the model fails in 27 steps. A systematic packet for
L is released, two packets of wrong length leave the window empty with B at
L + 8, and a packet for L + 9 is released after L. Nine is half the model's
sequence space, so the sink cannot order the two.

With the rules exactly as written the model fails first, in 16 steps, on a
gap in rule 3. When W is exactly 2^15 past L, W is not newer than L, so B
becomes L + 1. W is then 2^15 - 1 newer than B, which puts it outside the
window but not older than B. The stale check does not drop it, and no rule
says where its coefficient goes.

A first fix that measured the limit against L alone failed in 27 steps. A
header for B + 7 arrived while nothing had been released, its slide released
B, and then B + 9 was released, again half the space after B. The limit
needs B as its anchor while no source has been released.

Both models run with the following rule, which the specification should
adopt in rules 2 and 3.

    A header slides the window, or sets B while the window holds no pivoted
    column, only if its newest column W + 63 is newer than the last released
    source, or, for a slide when no source has been released since the last
    reset or flush, newer than B. Otherwise the window is left as it is.
    Coefficients for sources outside B to B + 63 after the slide must be
    zero, otherwise the packet is stale and dropped.

A forward jump of more than about 2^15 - 64 past the last release is then
dropped as stale until the idle flush, as a jump of 2^15 or more already
is.

6.2 A sweep's swept mark must be set when it is issued
------------------------------------------------------

A sweep may be reduced during a packet's tlast wait and commit after it
(rule 7). If that packet's commit pivots a column that the sweep did not
read, and the sweep then marks its column swept at its own commit, rule 8
never sweeps the column again. A later retirement declares the column lost
although the rows determine it. The model marks a column swept when its
sweep is issued and clears every mark at each commit that pivots a column.
Marking at commit fails in 16 steps: a repair over B and B+2, a systematic
packet for B+2 reduced, a sweep of B reduced before that packet commits,
then a flush declares B lost.

6.3 One sweep at a time
-----------------------

A commit can clear the swept mark of a column whose sweep is still
uncommitted, which makes it eligible again. A second sweep of the same
column then commits after the first has resolved, released and retired the
column. The model found this in 34 steps (a repair over B and B+1, systematic
B+1 and B+2, and a slide of one column while the first sweep was in flight)
and issues a sweep only when no sweep is uncommitted.

6.4 The slot table needs more than a count
------------------------------------------

Rule 8 releases a column once the last engine pass that writes its slot has
finished, while the count of section 4.6 covers every pass that reads or
writes the slot. Rule 9 waits for the release read to end, which section
4.6 does not record. The window control in both models holds, for each slot,
the count of passes that will write it, a bit for a release read in
progress, and a bit for a slot still held by a column or packet, beside the
allocation bit, the fill bit and the count.

6.5 A dropped packet's factor list
----------------------------------

A flush can return a slot that the factor list of an uncommitted packet from
before the flush still names, in 23 steps (a systematic packet for B, a
repair over B and B+1 reduced and waiting for its tlast, a ring flush). This
is safe only because that packet is dropped at commit and never forms its
job. The engine must discard the factor list of a dropped packet.

6.6 Taking a header before the previous commit starves the slots
----------------------------------------------------------------

In the pipeline, a header taken before the previous packet commits is
admitted against a window that the commit is about to fill. The packet is
not called redundant, waits for a slot that only a slide would free, and the
pipeline stalls (64 cycles). Rule 1's wait prevents this as well as
review finding 1.

6.7 The fill wait is never used
-------------------------------

A job can only follow its packet's commit, which follows the packet's last
payload write. The wait of section 4.4 for a target still being filled
therefore never holds in either model.

7. Decisions
============

The models had to settle the points below, which the specification leaves
open.

=== =============================================================================================
No  Decision
=== =============================================================================================
1   The jump limit of section 6.1 is part of rules 2 and 3.
2   The swept mark is set when a sweep is issued and cleared by every commit that pivots a column.
3   Only one sweep is uncommitted at a time.
4   The slot table holds the counts and bits of section 6.4. A slot returns when it is neither
    held nor read and its count is 0.
5   A packet that ends inside the chunk buffer reports its tlast only after its verdict, so that
    a verdict never reaches the next packet.
6   The epoch advances when a flush starts, so every packet past its header is dropped at
    commit, and its factor list is discarded.
7   The payload beats of a packet that already holds a slot do not wait for a flush's
    retirements, and the flush's sweeps commit after that packet.
8   In the pipeline, the window control does one action a cycle in this order: commit, release,
    lost, retiring sweep, end of slide, admission, slot allocation, packet vector, next header,
    back-substitution sweep, flush. With back-substitution ahead of the next header, no sweep
    was ever reduced during a tlast wait and rule 7's path went unchecked.
9   In the pipeline, admission runs in the cycle after a move of B, and the eliminator's first
    row arrives two cycles after an item is issued.
10  In the pipeline, the next packet's coefficient beats wait until the ingress has reported the
    previous tlast.
11  In the pipeline, a slot is freed from the registers at the start of a cycle, one cycle after
    its last pass or read ends.
=== =============================================================================================

8. Breakages
============

Each model was seen to fail once with a rule broken, and was then restored.
The breakages below were run from copies of the final models, and each
failed as shown.

================ ====================================================== ================================================ ======
Model            Rule broken                                            Failure                                          Trace
================ ====================================================== ================================================ ======
messages         rules 2 and 3 as written (no jump limit)               coefficient beyond the window                    16
messages         rules 2 and 3 as written, outside coefficients stale   release out of order                             27
messages         header actions before the previous commit              resolved column holds another source             8
messages         slot freed before the release read ends                slot freed while still named                     10
messages         slot freed before the engine passes end                slot freed while still named                     17
messages         sweep commits ahead of the packet in tlast wait        engine result differs from the row               22
messages         lost without a sweep                                   lost while the rows determine it                 14
messages         header waits for a free slot before its slide          window stuck once the source stops               26
messages         swept mark set at sweep commit                         lost while the rows determine it                 16
messages         redundant when the support is pivoted                  redundant packet carries a new equation          8
messages         two sweeps in flight                                   sweep commits to a retired column                27
messages         release before the last engine pass                    released payload is not the source named         14
pipeline         header actions before the previous commit              pipeline stalls once the source stops            64
pipeline         slot freed before the release read ends                slot freed while still named                     17
pipeline         release before the last engine pass                    released payload is not the source named         32
pipeline         sweep commits ahead of the packet in tlast wait        engine result differs from the row               37
pipeline         header waits for a free slot before its slide          pipeline stalls once the source stops            51
pipeline         pass counts drop at a pass's first read                resolved column holds another source             21
================ ====================================================== ================================================ ======

Trace lengths are rule firings for the message model and clock cycles for
the pipeline model.

9. Bench Cases
==============

Each counterexample above is a bench case. Packets use window start s
unless stated, a repair over some sources has nonzero coefficients for
exactly those sources, and every case is checked bit-exact against the
reference model.

============================  ====================================================================  ========================================
Case                          Stimulus                                                              Expected
============================  ====================================================================  ========================================
jump_past_half                systematic s, a wrong-length packet with window start s+1, then       STALE +1, nothing released after s
                              systematic s+2^15+8 with window start s+2^15-32
rule3_half_gap                systematic s, a wrong-length packet with window start s+1, then       STALE +1, nothing released after s
                              systematic s+2^15 with window start s+2^15
slide_before_commit           empty window, systematic s then systematic s+1 with window start      s then s+1 released
                              s+1, back to back
read_then_reuse               systematic s to s+63, m_axis_tready low from the first egress beat    s intact, s+64 written only after the
                              of s, systematic s+64 with window start s+1, ready after 200 cycles   read of s ends
pass_then_reuse               systematic s+2 to s+63, systematic s, a repair over s and s+1, then   s+1 and s+64 intact
                              at once systematic s+64 with window start s+1
sweep_in_tlast_wait           a repair over s and s+1, systematic s+1, a repair over s, s+1 and     s, s+1, s+2 released in order
                              s+2 whose last beat is held back 100 cycles
retire_after_late_systematic  a repair over s and s+1, systematic s+1, then at once systematic      s released, not declared lost, then s+1
                              s+64 with window start s+1
released_window_full          200 systematic packets with window start seq-63, a redundant repair   every packet from 64 on reaches egress
                              every 16 sources
pivot_during_sweep            a repair over s and s+2, systematic s+2 whose last beat is held back  s released, not declared lost
                              100 cycles, then systematic s+64 with window start s+1
redundant_only_if_resolved    a repair over s and s+1, then systematic s                            s and s+1 released, REDUNDANT unchanged
second_sweep                  a repair over s and s+1, systematic s+1, systematic s+2, then         s to s+3 released once each, in order
                              systematic s+3 with window start s+1
release_after_pass            systematic s+1, then a repair over s and s+1                          s released after the repair's pass, then
                                                                                                    s+1
release_after_last_write      systematic s+2, systematic s+1, a repair over s, s+1 and s+2          s, s+1, s+2 released in order
flush_in_tlast_wait           systematic s, a repair over s and s+1 whose last beat is held back,   repair dropped at commit, s+70 intact
                              a ring flush, then systematic s+70 with window start s+70
idle_flush_during_read        systematic s+2, idle past the idle limit, m_axis_tready low for 100   s+2 intact
                              cycles after its header beat
full_window_at_commit         fill 63 columns, a packet that pivots the 64th, and back to back a    the last packet dropped as redundant,
                              packet whose header waits for that commit                             the ingress keeps going
============================  ====================================================================  ========================================
