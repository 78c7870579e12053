============================================
RLNC Decoder Partition: Design Specification
============================================

1. Design
=========

``rlnc_decoder`` is one sliding-window random linear network-coding decoder
for one 100G wavelength channel of the feeder-link modem. Coded packets
arrive on a 128-bit AXI4-Stream. The decoder solves for the source packets
over GF(256) with the field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and
releases them in sequence order on a 128-bit AXI4-Stream. The partition is
hardened flat on ASAP7 at 1.11 GHz (900 ps) with 18 SRAM macros. There is
one level and no hardened sub-block, so the flat timing of the partition is
its own timing.

The window holds the 64 most recent source sequence numbers. Column c holds
the source whose sequence number is c modulo 64. A pivot row is a 64-byte
coefficient vector stored at the address of its pivot column, and each row
owns one of 64 payload slots of 1,024 bytes. Rows are kept in echelon form
by age: a row is zero in every column older than its pivot column, and its
pivot entry is 1. A column is resolved when its row is a unit vector.

The normalizing inverse uses the composite-field method of *Hardware
Acceleration for RLNC: A Case Study Based on the Xtensa Processor with the
Tensilica Instruction-Set Extension*, section 3.3, which maps the
byte into GF((2^4)^2), inverts there with one GF(16) reciprocal and maps
back. That paper reduces by x^8+x^4+x^3+x+1, so its basis change is not
reused. Here GF(16) is built on z^4+z+1 and extended by Y^2+Y+9.

1.1 Figures
-----------

The main sizes are listed below. Each is derived in the section named.

============================== ============== =========
Item                           Value          Section
============================== ============== =========
core_clk period                900 ps         6
core_clk period, release 1.3   800 ps         12
ring_clk period                10 ns          6
Ingress packet                 69 beats       3
Egress packet                  65 beats       3
Payload multiplier lanes       64 (R = 2)     9
Engine pass                    32 cycles      4.4
Window                         64 columns     5
Payload slots                  64 x 1,024 B   4.5
Row memory                     64 x 512 b     4.3
Egress FIFO                    16 beats       4.7
============================== ============== =========

2. Ports
========

Every functional port is registered at the boundary, and ``s_axis_tready``
comes straight from a flop. ``m_axis_tready`` is the one exception: it
drives the load enable of the egress output register and the FIFO pop
directly, because a sender that registers the ready it receives can only
send every other cycle. The port table is in the interface specification
(*RLNC Decoder Interface Specification*, section 1).

3. Packet Formats
=================

An ingress packet is exactly 69 beats. Beat 0 is the header, beats 1 to 4
carry the 64 coefficient bytes, and beats 5 to 68 carry the 1,024-byte
payload, least significant byte first. ``s_axis_tlast`` is set on beat 68
only. Coefficient byte j applies to source ``window_start + j`` modulo 2^16.
A systematic packet carries a unit vector.

An egress packet is 65 beats: a header beat with the source sequence
number, then the 64 payload beats, with ``m_axis_tlast`` on the last. At one
systematic packet every 69 cycles the ingress is fully loaded and the egress
carries 65 of every 69 cycles. The field layout is in the interface
specification, section 2.

4. Units and Pipeline
=====================

The units are listed in data-flow order.

=========================== ======================= ==============================================
Unit                        Module                  Main state
=========================== ======================= ==============================================
Ingress                     ``rlnc_ingress``        boundary registers, 2-entry skid buffer, parser,
                                                    rotation, 16-beat payload chunk buffer
Coefficient eliminator      ``rlnc_eliminator``     residual (512 b), factor (8 b), row (512 b)
Row memory                  ``rlnc_row_memory``     two fakeram7_64x256, 64 x 512 b
Window and release control  ``rlnc_window``         pivot, resolved and slot tables, slot counts,
                                                    window base, release pointer, epoch
Payload engine              ``rlnc_engine``         job queue, factor list, skew registers, lanes
Payload store and crossbar  ``rlnc_payload_store``  16 fakeram_256x128 as 8 bank pairs
Egress                      ``rlnc_egress``         release queue, 16-beat FIFO, output register
Register ring node          ``rlnc_ring_node``      frame decoder, ring-domain registers
Register crossing           ``rlnc_reg_cdc``        four-phase request and acknowledge
Core registers              ``rlnc_core_regs``      counters, idle limit, flush request
=========================== ======================= ==============================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``rlnc_sram_256x128``, ``rlnc_sram_64x256``, ``rlnc_icg``, ``rlnc_sync`` and
``rlnc_reset_sync``. The unit interfaces are listed in section 10.

4.1 Ingress
-----------

The boundary registers capture ``s_axis_tdata``, ``s_axis_tvalid`` and
``s_axis_tlast`` with no logic ahead of them, and a 2-entry skid buffer lets
``s_axis_tready`` come straight from a flop. The parser counts beats. Beat 0
gives ``window_start`` (W) and the packet sequence number. Beats 1 to 4 are
rotated by W mod 64 as they arrive, so that byte c of the stored vector is
the coefficient of column c, and the support mask (one bit for each nonzero
byte) and the unit-vector check are formed from the rotated vector. The
header is handed to the window control once beat 4 is in.

Payload beats go into a chunk buffer of 16 beats (8 chunk pairs). A chunk
pair is written to the payload store once both of its beats are in and the
window control has given the packet a slot. A packet that the window control
drops has its payload beats accepted and discarded.

The length check runs at ``s_axis_tlast``. A packet is good when
``s_axis_tlast`` comes on beat 68 and on no earlier beat. A packet that ends
early is dropped at its ``s_axis_tlast``. After 69 beats without
``s_axis_tlast`` the packet is dropped and the parser discards every beat up
to and including the next ``s_axis_tlast``. A packet that ends before its
beat 4 never reaches the window control and has no effect.

4.2 Coefficient eliminator
--------------------------

An item of the eliminator is a packet vector or a sweep. For a packet
vector the residual register is loaded with the rotated vector. The pivot
columns to apply are the pivoted columns from the oldest nonzero column of
the vector onwards, oldest first relative to the window base. For a sweep of
column c the residual is loaded with row c, and the pivot columns are the
pivoted columns newer than c.

For each pivot column, one row is read from the row memory two cycles ahead
and registered. Each cycle applies one pivot: the factor register ``f`` is
broadcast to 64 byte multipliers, multiplied by the registered row and XORed
into the residual. The eight multiples ``row * x^i`` are formed from the row
register in parallel with the broadcast. The factor for the next pivot
column ``c_next`` is formed in the same cycle as

    ``f_next = residual[c_next] ^ f * row[c_next]``

which is exactly the byte that the updated residual will hold, so the
one-hot column select is not in series with the 512-bit update. The loop is
thus two single-cycle paths, residual to factor (select, one multiply, XOR)
and factor to residual (broadcast, AND-XOR, XOR). A vector with k pivot
columns takes k cycles. Each nonzero factor is pushed with the slot of its
pivot column onto the engine's factor list, oldest column first.

After the last pivot, the oldest nonzero column of the residual, relative to
the window base, is the lead. Its inverse ``a`` is formed in GF((2^4)^2),
off the loop. The row register is then loaded with the residual and ``f``
with ``a``, and one more cycle of the same multipliers, with the XOR-back
input forced to zero, scales the residual. The force is an AND on the
residual side, so it is not in the factor path. The row is written to the
row memory at the lead column. A residual of zero marks the packet
dependent, and nothing is written. A unit vector whose column is not
pivoted skips the loop and is written as it is.

A sweep keeps its lead (column c) and its scale of 1, and writes row c back.
A row is resolved when its residual has exactly one nonzero byte.

4.3 Row memory
--------------

The two fakeram7_64x256 macros hold one 512-bit row per pivot column, the
low 256 bits in the first. Both share one address. A row is written by the
eliminator when the item that made it ends, before that item commits. This
is safe because the row memory is read only at pivoted columns, and an item
that is dropped never pivots its column.

4.4 Payload engine
------------------

With ``LANES`` multiplier lanes, R = LANES/32 source rows are combined in one
pass of

    ``dest = a * dest + sum(c_i * src_i)``

over the 32 chunk pairs of the slot, 32 bytes of each row per cycle. A job
with k nonzero factors takes ``ceil(k/R)`` passes, and a new row whose scale
``a`` is not 1 takes at least one pass, so that its payload is scaled even
when it met no pivot. ``a`` is applied on the first pass of a job only; the
later passes use 1. Every source factor is premultiplied by ``a`` when it is
loaded into its lane, so stored payloads stay normalized. A separate group
of 32 multipliers scales the target. Unused lanes of the last pass read
nothing and have factor 0.

A pass has R + 2 streams: the target read (delay 0), source reads 1 to R
(delays 1 to R) and the write-back. Stream d handles chunk pair p in pass
cycle p + d, so it uses bank pair (t - d) mod 8 in pass cycle t. Read data
returns two cycles after the request. Each stream's product is added into a
registered running sum that moves one stage a cycle, so the sum itself
serves as the skew register, and the last stage registers the write data.
The write-back therefore has delay R + 3, which is 7 at R = 4, and bank pairs (t - 5) and (t - 6) stay free
for ingress and release. Passes run back to back and start only when the
free-running 3-bit phase counter is 0, so streams of consecutive passes never
meet on a bank pair. A pass reads chunk pair p of its target 32 cycles
after the previous pass wrote it, so read-after-write on a chunk pair holds
by construction; an assertion checks it.

Jobs run in commit order. A job whose target slot is still being filled by
the ingress waits until the fill is done.

4.5 Payload store and crossbar
------------------------------

Slot s holds chunk pair p (bytes 32p to 32p+31) in bank pair p mod 8 at word
4s + p div 8. Bank 2k holds the lower 16 bytes of pair k, bank 2k+1 the
upper 16, so ingress beat b of a slot goes to bank b mod 16. Each cycle the
crossbar gives every bank pair to one requester, in the order engine streams,
ingress write, release read. The address, write enable and write data reach
the macro pins through the crossbar's muxes from the requesters' registers,
and read data returns through the crossbar's rotation into a register, two
cycles after the request. At R = 4 all 16 banks and 2,048 bits would be in
use every cycle of back-substitution. At R = 2 the engine holds four bank
pairs and ingress and release share the other four.

Ingress writes and release reads each proceed in chunk-pair order. Each
waits for its bank pair to be free, which is at most 8 cycles, and each
buffers up to one rotation (8 chunk pairs).

4.6 Window and release control
------------------------------

The window control holds, for each column, pivoted, resolved, released,
swept and its slot. It holds the window base B (the oldest column in the
window, a 16-bit sequence number), the release pointer P (the oldest column
that is neither released nor lost, B <= P <= B + 64), the epoch, and for
each slot an allocation bit, a fill bit and a count of engine passes that
will still access it. It runs the window protocol of section 5 one action at
a time and issues eliminator items, commits, engine jobs and releases.

A slide over columns behind P retires them in one cycle. B moves to W, or to
P where W lies beyond it, and the slots of those columns are freed one a
cycle afterwards through a second port of the slot table. A commit whose
lead column that scan has still to read waits for it. A slide that a
stream of systematic packets makes therefore costs the ingress no cycle,
whether W is each packet's own source or jumps over up to 64 released
columns.

4.7 Egress
----------

A release hands the egress a source sequence number and a slot. The egress
puts the header beat into the 16-beat FIFO, then reads the slot's 32 chunk
pairs in order and pushes their 64 beats. It issues a read only while the
FIFO has room for the read's two beats and all reads in flight. The output
register is loaded, and the FIFO popped, whenever the register is empty or
``m_axis_tready`` is high.

4.8 Register ring node
----------------------

The node sits on the daisy-chained register ring on ring_clk. It decodes
frames addressed to it, serves ring-domain registers locally and passes core
register accesses to core_clk through a four-phase request and acknowledge.
The frame format and the register map are in the interface specification,
sections 4 and 5.

5. Window Protocol
==================

These rules are the ones that the protocol models check. A packet passes
through header, reduction, commit and release. Sequence numbers compare in
serial arithmetic over 2^16: s is newer than B when (s - B) mod 2^16 lies in
1 to 2^15 - 1.

1. The header (beat 0) and the coefficient beats (1 to 4) are accepted
   without a slot, since they feed only the eliminator. The header's window
   actions wait until the previous packet has committed or been dropped, and
   then run in this order: slide, stale check, support and unit-vector
   checks, slot allocation, reduction. Only the payload beats wait for a
   slot.
2. The window base B is the oldest column in the window, and the window
   covers B to B + 63. A header whose ``window_start`` W is newer than B
   slides the window to W. Coefficients for sources outside B to B + 63
   after the slide must be zero, otherwise the packet is stale and dropped.
3. While the window holds no pivoted column, a header sets B to W, except
   that B never goes back to or behind the last released source: when a
   source has been released since the last reset or flush and W is not
   newer than it, B is set to the source after it. A packet from before the
   last release is then stale. A header slides the window, or sets B, only
   if its newest source W + 63 is newer than the last released source, or,
   before any release since the last reset or flush, newer than B (setting
   B in that state is always allowed). Otherwise the window stays as it is
   and the packet is judged stale against it, because a larger jump would
   let out sources that the sink cannot order after the last release.
4. Retiring columns are taken oldest first. A column that is behind P has
   been released or declared lost and only retires. At P, a resolved column
   is released, and never dropped. A pivoted column that is not resolved is
   swept first, ahead of incoming vectors, and is released if the sweep
   resolves it. A column is declared lost only if it is not pivoted, or if
   its swept row still has an entry in a column that is not pivoted.
   Ingress payload beats wait while this takes.
5. Released columns keep their rows and slots until they retire, so a repair
   that spans them is still reduced against them.
6. A packet is redundant, and its payload is not stored, only if its support
   lies within resolved columns or all 64 columns are pivoted. Otherwise it
   gets a slot, and a zero residual frees that slot at commit.
7. A packet commits at its good ``s_axis_tlast`` once its payload has been
   written. Items commit in the order in which they were reduced, and a
   reduction reads the row memory only after every earlier item's row
   write. A sweep may be reduced while a packet waits for its tlast; it then
   commits after that packet. This is safe because the packet's commit only
   adds a row in a column that the sweep did not read.
8. Release runs at P whenever column P is resolved, the last engine pass
   that writes its slot has finished and the egress has room in its release
   queue. Back-substitution runs at P when column P is pivoted but not
   resolved and a column has been pivoted since its last sweep.
9. A retired column's slot returns to the free list when its release read
   has ended and every engine pass that accesses the slot has finished.
   The slots of columns that a slide retires together return one a cycle
   after it.
10. A packet whose length is wrong is dropped at its tlast and has no effect
    beyond its header's slide. After 69 beats without tlast, the parser
    discards up to and including the next tlast.
11. The idle counter counts the core cycles in which ``s_axis_tready`` is
    high, ``s_axis_tvalid`` is low and the egress is not held by
    ``m_axis_tready``. Only a commit that adds a row clears the counter.
    When it reaches the idle limit (2^20, programmable from the ring, 0
    disables it), the idle flush runs. A limit written at or below the count
    already reached starts the idle flush at once. After the idle flush the
    counter holds until the next such commit, so one idle period gives one
    idle flush. A flush from the ring leaves the counter as it is.
    Backpressure from either side never counts as idle.
12. A flush, from the ring or from the idle limit, retires every column of
    the window under rule 4, oldest first, with sweeps and releases. The
    window is then empty, the epoch advances and the last released source
    is forgotten. A commit from an earlier epoch is dropped.
13. After a core reset the window is empty and no source has been released.

The rules leave some points open, and these are settled as follows.

* A slide retires columns while the window holds a pivoted column,
  released columns behind P included. Those behind P retire together, and
  those at or after P one at a time. Once the last one has retired, the rest
  of the slide sets B and P to W as rule 3 does, so the columns skipped that
  way are not counted as lost. B stops at W. A flush likewise retires columns until no pivoted column
  remains.
* A vector with no nonzero coefficient is redundant.
* A packet counts once. A stale or redundant packet counts at its header
  and not again at a bad tlast. A dependent packet counts as redundant in
  release 1.1 and as dependent in release 1.2 (section 11). A
  packet cut before its beat 4 counts nowhere. A packet dropped for a
  changed epoch counts nowhere.

The two Murphi models in ``model/murphi`` check ownership, data, order and
deadlock at the smallest size at which requests collide. ``make model`` runs
them. Their findings are in section 5.1.

5.1 Protocol model findings
---------------------------

The two models and their runs are described in *Window Protocol Models*.
Each finding below is now part of the rules or of the window control, and
each has a test.

=============================================== ============================================= ======================================
Finding                                         Rule or design                                Test
=============================================== ============================================= ======================================
A slide or base set past half the sequence      the jump limit of rule 3                      bench window, case "jump past half
space after the last release lets out sources                                                 the sequence space after a release";
that the sink cannot order                                                                    two model tests
A sweep marked swept at its own commit misses a the swept mark is set when the sweep starts   window_messages model; bench recovery,
column pivoted during its tlast wait            and cleared by every commit that pivots        case "losses at 5, 6 and 16"
Two sweeps of one column in flight              one sweep is uncommitted at a time            window_messages model
The slot count alone cannot tell a release read the release read counts in the slot's read    window_messages model; bench ready
in progress                                     count, writes have their own count
A flush returns a slot that a dropped packet's  a dropped packet's factors are discarded by   window_messages model; bench
factor list still names                         a discard job                                 registers, case "ring flush in
                                                                                              mid-traffic"
A header taken before the previous commit       rule 1                                        window_pipeline model; bench
starves the slots                                                                             redundancy
The wait for a target still being filled never  a job follows its packet's commit (rule 7)    window_pipeline model
holds
=============================================== ============================================= ======================================

6. Clocks, Resets and Modes
===========================

The design has two clocks, two resets and two modes.

============ ==========================================================
Item         Value
============ ==========================================================
core_clk     900 ps, setup uncertainty 25 ps, hold 8 ps, timed at SS
             0.63 V 100 C, hold also at FF
ring_clk     10 ns, setup uncertainty 250 ps, hold 8 ps, asynchronous
             to core_clk
mode func    both clocks at their functional periods, ``scan_en`` at 0
mode shift   both clocks at 10 ns, in phase, ``scan_en`` at 1 and timed,
             16 chains
============ ==========================================================

In mode shift the tester drives ``core_clk`` and ``ring_clk`` from one
100 MHz timing edge: both rise at 0 and fall at 5 ns, in phase at the pins,
with ``scan_en`` at 1 and both resets held inactive. The shift constraints
define the two clocks so, and they are synchronous in that mode. The chain
that holds the ring section passes between the clocks through a lockup latch
on the launching clock at each end of the section. Such a latch is open
while its clock is low, so it passes the last flop's state half a period
after the launching edge and holds it across the next rising edge. Both
links are timed for setup and hold at SS and FF like any other scan link.
The functional paths between the two clocks end on D pins, which capture
nothing while ``scan_en`` selects the scan input, so the shift constraints
cut the hold checks of those paths, keep their setup as a bound, and keep
every path that ends on a scan input or a latch. The shift constraints hold
no case on ``scan_en``, so its paths to the scan enables and the clock gates
are timed at 4.5 ns of the 10 ns period, as the tester drives it.
In mode func the clocks stay asynchronous, and the register crossing keeps
its asynchronous exceptions: no hold check, and wires bounded to one core
period.

Each reset is asynchronous at its port and passes through a two-flop
synchronizer wrapper. The synchronized core reset also sets a third such
synchronizer on ring_clk, in the register crossing (section 10.8). Every
other flop resets synchronously, because ASAP7
scan flops have no asynchronous reset, and every clock gate enable includes
its domain's reset so that gated flops see it. The reset behavior of each
domain is in the interface specification, section 6.

Clock gates (``rlnc_icg``, test enable tied to ``scan_en``) gate the engine
pipeline, the eliminator registers, the ingress chunk buffer and the egress
FIFO. Ring-domain flops form their own chain section behind a lockup latch.

The 16 chains are stitched by location after global placement, one stripe
of the core each, and balanced to within one flop. Once the clock tree is
built, the flops inside each clock domain's stretch of a chain are regrouped
so that flops on one leaf net of the tree follow each other. A chain keeps
its flops, its ends and its lockup latches, and only the few links between
leaf groups see the skew of the tree, which would otherwise take a hold
buffer on most scan links.

6.1 Clock structure
-------------------

The registers of core_clk lie almost all in the south band, from the
ingress at the west edge to the egress at the east edge, with the crossbar
registers of each bank pair in its pin channel. The core_clk pin is
therefore placed in the middle of the south edge, under the middle of the
register band, so that no half of the tree starts with a long wire. The
tree is built from that pin in one piece, so that the branches behind the
36 clock gates are balanced against the free-running ones, with three cells
only (BUFx8, BUFx12 and BUFx16f, RVT) in clusters of up to 40 registers.
Every branch, the ones that reach the port registers at the west and east
edges included, is then a few strong stages with short wires between them,
so it changes between corners as the whole tree does. The clock gates, which
the RTL's wrapper gives as ICGx1, are swapped for ICGx4 of the same function
before the tree is built: each drives the root of a gated tree of 128 to
1,060 registers, and the stronger gate shortens the gated branches, to which
the free-running ones are balanced. The tree is built to a skew of 20 ps,
to leave about 10 ps of the 30 ps target for routing and repair. Routing and
repair add more than that, as the run record *Clock Tree and ECO Runs on
the 2:1 Die* gives, and no setting of the tree builder kept the spread and
the egress offsets within their targets of section 7.1.

The ECO on the extracted routed design therefore sizes the tree first
(``flow/clock_balance.tcl``). Each buffer of core_clk's tree may step along
a ladder from BUFx4f to BUFx24, and each clock gate from ICGx3 to ICGx5. A
step smaller delays every register under the cell and a step larger advances
them, so only the cells on the clock paths of the earliest and the latest
register at SS or FF, and of a port register group whose offset is past its
aim, are tried. Each is tried by the timer on the extracted wires, with the
clock report's own measure, and the step taken is the one that best lowers
the worst of the register spread and the group offsets at SS and FF against
aims of 24 ps and 6 ps. The aims keep 6 ps of the spread target and 4 ps of
the offset target for the repair and the routing that follow. A step that
would take the mean insertion delay at SS past 330 ps is not taken. No cell
is added or moved by the sizing; the ECO's placement and routing take the
resized cells in, and its timing repair comes after it.

The SRAM clock pins are taken off before the tree is built. They get a small
tree of their own, which is hung on the register tree at the net whose
latency comes nearest a lead of 60 ps over the registers that drive the
SRAMs (section 7). The SRAM tree spans the whole bank strip and takes about
180 ps by itself, so the earliest net of the register tree gives the lead
that the layout reaches, less than 60 ps. ring_clk has its own tree from its
pin in the middle of the ring pins.

A trunk built by script, a binary spine from the pin to one tap for each
bank pair with the trees behind the taps and the gates left to the tree
builder, was tried and given up: the builder balances only a tree that it
traces from a clock source, so the subtrees ended up to 338 ps apart, and
padding the early ones with delay cells would have taken the insertion delay
to that of the latest subtree, 484 ps. The runs are recorded in the run
record *core_clk Trunk by Script against the Built Tree*.

7. Timing Budget
================

The budget is for SS with 5% OCV, from the flop clock pin, with figures from
the SS Liberty (RVT flops, LVT logic). The loop paths of the eliminator are
the ones that set the clock, and the factor look-ahead keeps each of them to
one multiply.

======================================= ====================================================== ==========
Path                                    Make-up (ps)                                           Total
======================================= ====================================================== ==========
eliminator, factor to residual          clock-to-q 120, broadcast 220, AND-XOR 215, XOR 45,    700 of 900
                                        setup 33, uncertainty 25, derate 40
eliminator, residual to factor          clock-to-q 120, select 235, multiply 160, XOR 45,      660 of 900
                                        setup, uncertainty and derate 100
ingress pin to first flop               900 - 585 - 25 - 21 setup, section 7.1                 269
SRAM read                               240 clock-to-output (typical view, 10% derate), then
                                        crossbar rotation and a register
SRAM write and address                  900 - 60 lead - 25 - 61 setup (55 with 10% derate)     about 590
                                        - 126 clock-to-q and derate, for the crossbar write
                                        mux and its wires
m_axis_tready                           900 - 360 - 25 - 21 setup - 34 derate on the clock     about 450
                                        - 10 offset, section 7.1
======================================= ====================================================== ==========

The ingress budget leaves room for the boundary flops only, so they sit at
the west pins, and ``s_axis_tready`` comes from a flop. ``m_axis_tready``
drives an input buffer and a fan-out to the 131 load enables of the egress
output register and the FIFO read select.

The latency from the last ingress beat to the first egress beat is at most
8 cycles. The ingress hands the end and the fill over 2 and 3 cycles after
the last beat, the window control releases in the cycle after the fill, and
the egress shows the header beat 2 cycles after the release, 6 cycles in
all.

The SRAM clock pins are taken from the tree up to 60 ps ahead of the
registers that drive them, which covers the 50 ps input hold of the macros
with few delay cells. The read paths gain the lead, and the write and address
paths lose it, which the write budget above allows for at its full 60 ps.
Where the lead falls short of 60 ps (section 6.1), the hold repair pads the
write and address paths instead, on the SRAM input pins or on the logic
ahead of them. These are a minority of the layout's hold buffers, most of
which pad scan links and the ingress data inputs, as the run record *Hold
Buffers by Their Loads* counts.

7.1 Insertion delay and port registers
--------------------------------------

The port budgets count from the mean clock arrival at the registers of each
clock. Beyond the point where a port register's clock path leaves that of
the reference register, the timer derates one path late and the other early
by 5%, so every port path loses a tenth of the unshared insertion delay L,
at setup and at hold. With an ingress input's minimum delay of 0, the path to
a boundary register must carry at FF a delay of at least the flop's hold
time (about 5 ps), the hold uncertainty (8 ps), 0.1 L at FF and the
register's offset o from the mean. Each ps of delay added for that at FF
costs about 2.5 ps at SS: a BUFx4 hold buffer takes 16.5 ps at FF and 40.7 ps
at SS on extracted wires. At SS the ingress window is
900 - 585 - 25 - 21 (setup) = 269 ps, which holds the port's input buffer
and its wire (about 44 ps, 15 ps at FF), 0.1 L at SS, the offset, and the
hold delay beyond what the input buffer gives by itself.

The clock targets follow from that window. They are measured by the clock
report of the flow (``flow/clock_report.tcl``), at SS and FF, on the routed
design with extracted parasitics.

=============================== =============== =============================================
Target                          Value           Reason
=============================== =============== =============================================
Insertion delay of the          at most 340 ps  0.1 L takes at most an eighth of the ingress
registers at SS                                 window (34 ps), and about 19 ps of hold
                                                delay at FF, where L is about 0.55 times
                                                that at SS
Mean offset of each port        within +-10 ps  an offset early at SS and late at FF costs
register group from the mean    at SS and FF    10 + 2.5 x 10 = 35 ps of the window at most
Register skew, the largest      at most 30 ps   the tree's bound, seen as hold delay by short
less the smallest register      at SS and FF    paths and scan links
latency
=============================== =============== =============================================

The port register groups are the registers that capture the ingress data,
valid and last, the one that drives ``s_axis_tready``, the egress output
registers, the registers that ``m_axis_tready`` reaches, and the ring input
and output registers on ring_clk. With these targets the ingress window keeps
269 - 44 - 34 - 35 - 2.5 x (5 + 8 + 19 - 15) = about 113 ps of margin when
the hold delay is exactly what FF needs.

The repair on global routes sees the clock wires later than the extracted
wires show and pads hold past need, so the last repair of the flow is an ECO
on the extracted routed design. It first sizes the clock tree to these
targets (section 6.1), then takes hold buffers off each input port's chain, from the register's end, while hold at FF keeps 20 ps above
the ECO's margin, then repairs setup and hold, and routes only the nets it
changes. ``scripts/check_clocks.py`` holds the ECO's clock report to the
targets above, and the figures of the layout against them are in the
README, with the run that measured them.

8. Floorplan
============

The outline is a die of aspect 2:1 whose core holds the synthesized cells
and the macros at 62% utilization. The macro area is
16 x 16.72 x 84 um plus 2 x 33.25 x 46.8 um, 25,584 um2. It was fixed at
RTL freeze from the frozen netlist, whose cells cover 10,421.3 um2, as
given in the table below. The floorplan stops if a netlist fills the core
more than half a point away from 62%.

The table gives the frozen outline.

================= ============================= =================================
Item              Value                         Note
================= ============================= =================================
Die               349.920 x 174.960 um          2:1, 61,222 um2
Core              340.848 x 170.640 um          6,312 sites, 632 rows
West margin       4.320 um                      80 sites
East margin       4.752 um                      88 sites
South, north      2.16 um                       8 rows
margin
Utilization       61.9%                         synthesized cells and macros
================= ============================= =================================

The core is 1.997:1, so a 2:1 die is 4.752 um (88 sites) wider than margins
of 8 rows on every side would make it. The extra width goes to the west and
east margins, which the 131 stream pins of each edge cross. Their pins reach
0.384 um into the margin, and the rest of it leaves the wires from the pins
room to turn onto the rows' layers before the first row, clear of the
endcaps. The west margin is 4.320 um, so that the core's origin stays on the
0.432 um grid that the sites (0.054 um) and the M4 to M6 tracks (0.036 and
0.048 um) share: a core off that grid put the M5 straps and the banks' pins
half a track off, and global routing over the bank strip overflowed twice as
much (run route_margins). The east margin, 4.752 um, takes the rest of the
width. The south and north margins are 8 rows high (2.16 um, a multiple of
the M4 and M5 track pitch too), which holds the south pins and the ends of
the rails.

1. The 16 banks stand upright in one strip along the north edge, as 8
   facing pairs, one pair per bank pair of the schedule. The first bank of a
   pair is mirrored (MY) and the second is not (R0), so that all 267 pins of
   both face one pin channel, where the pair's crossbar registers are
   placed. Pairs stand back to back, 0.048 um apart, so that the M4
   obstructions of their backs keep their spacing. The channel takes what
   the core leaves: (340.848 - 16 x 16.774 - 7 x 0.048) / 8 um, rounded down
   to a site, is 8.964 um, where 16.774 um is a bank's width on the site
   grid.
2. The south band under the strip carries the data flow from west to east:
   the ingress boundary registers against the west pins, the eliminator
   between the two row macros, which face each other across a 40 um gap
   (MY and R0), the engine under the middle of the strip, and the egress
   against the east pins.
3. Ring, scan, clock and reset pins are on the south edge, with the ring
   node and the synchronizers behind them.
4. Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
   and M7 straps that carry the block's VDD and VSS pins for the top's M8.
   Macro grids join the M4 supply pins of the macros to M5. The static drop
   is at most 3% per rail, fed at the M7 straps, with 2.0 mW per bank and
   1.2 mW per row macro.
5. SLVT is at most 25% of the cells. Flops and clock buffers use RVT.

8.1 Pin order
-------------

The pins are placed from a written pin order (``flow/pin_order.txt``),
one group of ports per line with its edge, layer, first position and pitch.
Positions lie on the layer's tracks. Every pin is 0.024 um wide and reaches
0.384 um into the die. The groups are listed below, with positions along
the edge from the die's south-west corner.

============= ===== ======================== ============ ====================================
Edge          Layer Ports, in order          Pitch        Stretch
============= ===== ======================== ============ ====================================
west          M4    s_axis_tvalid,           0.576 um     6.012 to 80.892 um
                    s_axis_tlast,
                    s_axis_tready,
                    s_axis_tdata[0:127]
east          M4    m_axis_tready,           0.576 um     6.012 to 80.892 um
                    m_axis_tvalid,
                    m_axis_tlast,
                    m_axis_tdata[0:127]
south         M5    scan_in[k], scan_out[k]  4.8 um       2.4 um either side of the foot of
                                                          stripe k, at 4.32 + 21.303 (k + 0.5)
south         M5    scan_en, core_clk,       2.4 um       172.572 to 177.372 um
                    core_rst_n
south         M5    ring_in_valid,           0.384 um     210.828 to 224.268 um, between the
                    ring_in_data[0:15],                   feet of stripes 9 and 10
                    ring_rst_n, ring_clk,
                    ring_out_data[0:15],
                    ring_out_valid
============= ===== ======================== ============ ====================================

The stream pins stay in the south band, below the bank strip at 88.75 um,
next to the logic that reads and drives them. The ingress control bits sit
at the south end of the west edge, next to the header parser and the ready
flop, and the data bits climb in bus order, so the boundary registers are
placed in the same order beside their pins. The egress mirrors it on the
east edge. At 0.576 um, 12 M4 tracks, the 131 pins of an edge take 75 um of
the 86 um under the strip and leave 11 tracks between pins for the top's
wires. Each scan chain is stitched in one stripe of the core and starts and
ends near the south edge, so its pins stand at the foot of its stripe. The
clock and the two nets whose buffer trees cover the whole core, scan_en and
core_rst_n, are in the middle of the south edge. The ring enters from the
previous node at the west end of its group and leaves for the next at the
east end, in front of the ring node.

9. Size
=======

The lane count ``LANES`` is set by the first full synthesis, to come
nearest 80,000 placed cells. Placed cells are counted as the sign-off
counts them: standard cells and macros after placement, scan and timing
repair, without taps, fill or decap. The three lane counts below were
synthesized and placed from the same RTL and scripts, in the sizing runs
recorded in runs/sizing.rst.

========================= ========== ========== ==========
Unit (synthesized cells)  LANES 64   LANES 96   LANES 128
========================= ========== ========== ==========
Payload engine            18,882     22,765     26,271
Eliminator                18,243     17,650     18,132
Window control            9,790      9,919      10,319
Payload store             8,143      9,488      10,786
Ingress                   7,873      7,902      7,913
Egress                    4,460      4,508      4,463
Core registers, ring      1,743      1,788      1,779
Top and resets            1,029      1,021      1,080
Total synthesized         70,163     75,041     80,743
Placed cells              78,329     83,026     89,720
Placed instances (taps)   86,509     91,253     98,010
Setup slack at SS, placed +39.1 ps   +41.6 ps   +56.1 ps
========================= ========== ========== ==========

``LANES`` = 64 (R = 2) comes nearest, 1,671 cells under the target; 96 is
3,026 over it. The tree and the repairs add to the count: the signed-off
layout (run signoff_third) has 83,351 placed cells, 2,976 of them hold
buffers. At R = 2 the
engine uses four bank pairs in a cycle (target, two sources and the
write-back at delay 5), so four remain for ingress and release, and a
63-factor job takes 32 passes of 32 cycles.

10. Unit Interfaces
===================

Every unit of the core domain takes ``clk`` (core_clk), ``reset`` (the
synchronized core reset, active high, acting synchronously) and, where it
holds a clock gate, ``scan_en``. A *pulse* is high for one cycle. A
*valid/take* pair holds its payload while valid is high until the cycle in
which take is high. Slots are 6 bits, columns 6 bits, chunk pairs 5 bits.
R is ``ROWS_PER_PASS`` (``LANES/32``) from ``rlnc_pkg``.

10.1 Ingress (``rlnc_ingress``)
-------------------------------

The ingress is the only unit that sees the ingress stream.

========================= ===== ======= ===================================================
Signal                    Dir   Width   Meaning
========================= ===== ======= ===================================================
s_axis_*                  port          section 2
header_valid              out   1       a header with its vector is ready (valid/take)
header_take               in    1       the window control takes the header
header_window_start       out   16      W
header_vector             out   512     byte c is the coefficient of column c
header_support            out   64      bit c: byte c is nonzero
idle                      out   1       the boundary registers saw ready with no valid
end_valid                 out   1       the packet's last beat is in (valid/take)
end_take                  in    1       the window control takes it
end_good                  out   1       the length was right
decision_valid            in    1       pulse: the window control decides the payload
decision_store            in    1       1: store into decision_slot, 0: discard
decision_slot             in    6       slot
fill_done                 out   1       pulse: a stored packet's last chunk write is done,
                                        or its remaining chunks were discarded
fill_slot                 out   6       the slot that fill_done refers to
write_valid               out   1       a chunk pair write request
write_slot                out   6
write_chunk               out   5
write_data                out   256     beat 2p in [127:0], beat 2p+1 in [255:128]
write_grant               in    1       the store takes the write this cycle
========================= ===== ======= ===================================================

For every header that it hands over, the ingress later hands over exactly
one end. The header of packet n+1 is handed over only after the end of
packet n. The packet sequence number of the header is not used, and the
eliminator finds a unit vector in the vector itself. The idle flags come
from flops, so that no gate sits behind ``s_axis_tvalid`` and no extra
load on ``m_axis_tready`` reaches the window control. A decision comes after its header is taken, and may come before
or after its end. Payload beats of a packet without a decision wait in the
chunk buffer, and ``s_axis_tready`` falls when the buffer is full. A stored
packet gives exactly one ``fill_done``.

10.2 Window control (``rlnc_window``)
-------------------------------------

The window control takes the ingress's header, end and fill signals of
section 10.1, and drives the decision.

========================= ===== ======= ===================================================
Signal                    Dir   Width   Meaning
========================= ===== ======= ===================================================
elim_start                out   1       pulse: start an item
elim_sweep                out   1       the item is a sweep of elim_sweep_column
elim_sweep_column         out   6
elim_base                 out   6       B mod 64
elim_pivoted              out   64      pivoted columns
elim_slots                out   384     slot of each column, column c in [6c+5:6c]
elim_busy                 in    1       an item is in the eliminator
elim_done                 in    1       pulse: the item ended and its row is written
elim_dependent            in    1       the residual was zero
elim_lead                 in    6       pivot column of the result
elim_scale                in    8       a (1 for a sweep)
elim_resolved             in    1       the result is a unit vector
elim_factor_count         in    7       nonzero factors pushed by this item
factor_push               in    1       pulse: the eliminator pushes a factor (observed)
factor_slot               in    6       its source slot
factor_space              in    1       the factor list can take 64 more entries
job_push                  out   1       pulse: a job at commit
job_dest                  out   6       target slot
job_scale                 out   8       a
job_count                 out   7       factors of the job in the factor list
job_discard               out   1       pop job_count factors and run no pass
job_space                 in    1       the job queue can take a job
source_done               in    R       pulse per lane: a pass has read its source
source_done_slots         in    6R      the slot of each lane
job_done                  in    1       pulse: the last write of a job has been made
job_done_dest             in    6
release_push              out   1       pulse: release a source
release_seq               out   16      its sequence number
release_slot              out   6       its slot
release_space             in    1       the egress can take a release
release_read_done         in    1       pulse: the egress has read a slot to the end
release_read_slot         in    6
ingress_idle              in    1       the ingress's idle, a cycle late
egress_held               in    1       the egress's held, a cycle late
idle_limit                in    32      from the core registers
flush_request             in    1       pulse from the core registers
event_*                   out   1 each  counter pulses: commit, length, stale, redundant,
                                        release, lost, and dependent in release 1.2
window_empty              out   1
flush_busy                out   1
window_base               out   16      B
release_pointer           out   16      P
epoch                     out   16
========================= ===== ======= ===================================================

A job with no factors and a scale of 1 is not pushed. A packet that was
reduced and then dropped pushes a discard job for its factors. Each
factor push adds one to its slot's count of pending engine accesses, each
``source_done`` lane takes one off, each job push adds one to its target
slot and each ``job_done`` takes one off. A slot is free when it is not
allocated, its count is zero and it is not being filled.

10.3 Eliminator (``rlnc_eliminator``)
-------------------------------------

The eliminator takes the ``elim_*`` signals of section 10.2 (without the
prefix), the vector from ``header_vector``, and drives the factor list and
the row memory.

========================= ===== ======= ===================================================
Signal                    Dir   Width   Meaning
========================= ===== ======= ===================================================
vector                    in    512     the packet's vector, sampled at start
factor_push               out   1       pulse: one nonzero factor, oldest column first
factor_slot               out   6       the slot of its pivot column
factor_value              out   8       the factor (not yet scaled by a)
row_enable                out   1       row memory access
row_write                 out   1       write (else read)
row_address               out   6
row_write_data            out   512
row_read_data             in    512     valid the cycle after a read
========================= ===== ======= ===================================================

``start`` is only given while ``busy`` is low and ``factor_space`` is high.
``done`` comes in the cycle after the row write. The result signals hold
from ``done`` until the next ``start``.

10.4 Row memory (``rlnc_row_memory``)
-------------------------------------

The row memory takes ``row_enable``, ``row_write``, ``row_address``,
``row_write_data`` and drives ``row_read_data`` of section 10.3, with
instances ``u_sram_low`` and ``u_sram_high`` of ``rlnc_sram_64x256``.

10.5 Payload engine (``rlnc_engine``)
-------------------------------------

The engine takes the factor pushes of section 10.3, the job signals of
section 10.2, and drives the store's engine streams.

========================= ===== ========= ===================================================
Signal                    Dir   Width     Meaning
========================= ===== ========= ===================================================
read_valid                out   R+1       stream 0 is the target, 1 to R the sources
read_slot                 out   6(R+1)
read_chunk                out   5(R+1)
read_data                 in    256(R+1)  two cycles after the request
write_valid               out   1         the write-back stream
write_slot                out   6
write_chunk               out   5
write_data                out   256
========================= ===== ========= ===================================================

The engine holds the factor list (128 entries) and the job queue (8
jobs), and reports ``source_done``, ``source_done_slots``, ``job_done`` and
``job_done_dest`` of section 10.2. A discard job reports ``source_done`` for
each factor that it pops, R at a time, and then ``job_done`` for its target.

10.6 Payload store (``rlnc_payload_store``)
-------------------------------------------

The store takes the engine streams of section 10.5, the ingress write port
of section 10.1 and the egress read port of section 10.7. It has the 16
instances ``g_bank[k].u_sram`` of ``rlnc_sram_256x128``. The engine's
streams never meet on a bank pair, so they are never refused. An ingress
write is granted when its bank pair is not used by the engine in that
cycle. A release read is granted when its bank pair is used by neither.

10.7 Egress (``rlnc_egress``)
-----------------------------

========================= ===== ======= ===================================================
Signal                    Dir   Width   Meaning
========================= ===== ======= ===================================================
m_axis_*                  port          section 2
release_push              in    1       section 10.2
release_seq               in    16
release_slot              in    6
release_space             out   1       the release queue (2 entries) has room
release_read_done         out   1       pulse: the last chunk pair of a slot has returned
release_read_slot         out   6
held                      out   1       registered: m_axis_tvalid high and m_axis_tready low
read_valid                out   1       a chunk pair read request
read_slot                 out   6
read_chunk                out   5
read_grant                in    1       the store takes the read this cycle
read_data                 in    256     two cycles after the grant
read_data_valid           in    1
========================= ===== ======= ===================================================

10.8 Register ring node, crossing and core registers
----------------------------------------------------

``rlnc_ring_node`` runs on ring_clk with ``ring_reset``. It decodes the
frames of the interface specification, section 4, serves ID and SCRATCH,
and passes every other address to ``rlnc_reg_cdc``, which holds the
address, write flag and write data stable, raises a request, and on the
core side gives ``rlnc_core_regs`` a one-cycle access pulse once the
synchronized request rises. The core side returns the read data with its
acknowledge, and each side resets its own half. The synchronized core
reset also sets a reset synchronizer on ring_clk asynchronously, so the
ring side sees every core reset, however short, at its next edge and until
two ring cycles after it ends. Meanwhile it answers every request at once
with status bit 0, and cancels the request in flight so. The core side's
request synchronizer reads high through reset, and a request is taken only
after it has been seen low, so a request raised before the reset ended is
never run.

========================= ===== ======= ===================================================
Signal (core side)        Dir   Width   Meaning
========================= ===== ======= ===================================================
access                    out   1       pulse in core_clk
access_write              out   1
access_address            out   8
access_write_data         out   32
access_read_data          in    32      valid in the access cycle
access_unknown            in    1       the address is not a core register
========================= ===== ======= ===================================================

``rlnc_core_regs`` holds the counters, IDLE_LIMIT and the flush request,
and reads STATUS, EPOCH and WINDOW from the window control.

10.9 Wrappers
-------------

========================= ==================================================================
Wrapper                   Ports
========================= ==================================================================
rlnc_sram_256x128         clk, enable, write, address[7:0], write_data[127:0],
                          read_data[127:0]; instance u_macro of fakeram_256x128
rlnc_sram_64x256          clk, enable, write, address[5:0], write_data[255:0],
                          read_data[255:0]; instance u_macro of fakeram7_64x256
rlnc_icg                  clk, enable, test_enable, gated_clk; ICGx1_ASAP7_75t_R
rlnc_sync                 clk, reset, data_in, data_out; two flops
rlnc_reset_sync           clk, reset_in_n, reset_out; reset_out high while reset_in_n
                          is low and for two cycles after it rises
========================= ==================================================================

11. Release 1.2 ECO
===================

Release 1.2 splits the DEPENDENT counter (0x0D) from REDUNDANT (0x0A), as
the register map of the interface document gives. A packet whose vector
reduces to zero counts in DEPENDENT only, and a packet whose support lies
within resolved columns, or that arrives with all 64 columns pivoted,
counts in REDUNDANT only. The change is made as a functional ECO on release
1.1's routed database, so that the layout of every other register and path
stays as it was signed off.

11.1 Netlist and layout change
------------------------------

The window control drives a new flag, ``event_dependent``, from the
eliminator's zero residual, where release 1.1 set ``event_redundant``, and
the core registers gain a seventh 32-bit counter at 0x0D. The patched RTL is
synthesized as release 1.1 was. Only the fan-in cones of the changed and new
registers (the two event flags, the new counter, and the ring node's read
hold and unknown-address flag) are taken from that netlist. A gate of the
new netlist whose function equals a net of the routed netlist under random
patterns is taken from the routed netlist instead of being copied. Gates
that fed only the old cones are disconnected and kept in place as spare
cells with their inputs tied low, so that no cell of release 1.1 is removed.

The new cells are placed beside the cells that they connect, next to the
other counters in the south band, with every cell of release 1.1 locked.
Each new flop is a scan flop on the clock leaf and scan enable of its
REDUNDANT twin (``counter[3][i]``, and ``event_redundant`` for the flag), and
follows it in its scan chain. A release 1.1 net with less than 100 ps of
setup slack reaches the new loads through a buffer of its own. That slack is
read on release 1.1's database before the patch is applied, since the timer
would otherwise see paths through new cells that are not yet placed. Only the nets
whose pins changed are routed again. The repair on extracted wires may size
and buffer the ECO's cells alone, and may give the new flops the x2 to x4
scan flops.

11.2 Targets
------------

The ECO's targets hold release 1.1's figures (run signoff_fifth) within
tolerances that the change can justify. The new logic is a 32-bit counter,
a flag and the read path of one register. With the netlist patch that
reused a layout gate wherever its signature matched, this came to about 340
cells and 700 rerouted nets, from which the targets of 500 added cells and
1,000 rerouted nets were set. Setup may lose up to 25 ps of release 1.1's
margin, because the new counter's carry chain is a path of its own and a
new flop loads each isolated net by one pin. Hold may lose up to 5 ps,
since the new flops sit on leaves whose loads grow by up to 17 pins. Power,
IR drop and the SLVT share grow with the added cells, by far less than
their tolerances. The patch now reuses a layout gate only where both nets
read the same registers and ports, and copies the read path of 0x0D in
full, so run signoff_eco_first added 471 cells and rerouted 1,002 nets.
That run read the isolation slacks while the patch was applied, which
buffered 108 nets. Read before the patch, they buffer 35, and run
signoff_eco_third added 399 cells and rerouted 918 nets.

The following table gives the targets. The sign-off configuration of release
1.2 holds each as a goal, the SLVT share excepted, which the cell report
checks.

=============================== ======================= =====================
Figure                          Release 1.1             Release 1.2 target
=============================== ======================= =====================
Cells added                     --                      at most 500
Cells moved or removed          --                      none
Nets rerouted                   --                      at most 1,000
Setup slack at SS               +36.6 ps                at least +11.6 ps
Hold slack at FF                +7.8 ps                 at least +2.8 ps
Power (workload)                117.70 mW               at most 118.9 mW
Static IR drop, worst rail      0.68%                   at most 0.73%
SLVT share                      4.2%                    at most 4.7%
=============================== ======================= =====================

The clock targets of section 7.1 hold unchanged. The 16 scan chains of
release 1.1 hold 883 or 884 flops. Each new flop follows its twin in the
twin's chain, so the chains that hold the REDUNDANT counter grow: chain 7 to
905 flops (21 new) and chain 8 to 896 (12 new), while the other 14 keep
their length. The chains then differ by up to 22 flops. The chains are
ordered by clock leaf, and moving new flops into other chains would run
their scan wires across the die to save 21 shift cycles a pattern, 2.4% of
the shift time.

11.3 Verification
-----------------

The bench of release 1.2 is the patched bench. It checks both counters
from the interface document: a dependent packet and a redundant packet in
one stream, each moving its own counter by one and the other not, both under
repair traffic, a read of 0x0D during core reset (zero, with status bit 0),
the clear at core reset and the first read after reset ends. It also sends
a redundant packet straight before a dependent one, flushes dependent and
redundant packets in the wait for their last beat, and reads 0x0D across
the release of core reset. ``make units-1.2`` runs the unit benches on the
patched RTL, the ring bench with its DEPENDENT checks among them. The four-state
check runs on the ECO's routed netlist. equiv compares the ECO's routed
netlist with the patched RTL's synthesis netlist.

11.4 Surviving mutants
----------------------

Runs signoff_fourth and signoff_fifth left three survivors of the mutant
check. Survivor 90 (the sweep's start condition inverted in
``sweep_behind_packet``) is killed by the protocol run's case "sweep behind
a packet, last beat N cycles late", whose bound follows from the window
protocol: a source resolved by a sweep that waited behind a packet is
released at most 73 cycles after that packet's last beat, of which up to 7
are the wait for the pass phase.

Survivors 21 and 25 cannot be told apart from the design at its ports and
registers, and stay listed as survivors.

* Survivor 21 holds the row memory's high macro enabled while the core is
  in reset. The macro's enable matters during reset only at the first reset
  edge, and a read or write that it lets through in reset is never seen:
  after a core reset no column is pivoted, and rows are read only at pivoted
  columns, each of which is written before it is read.
* Survivor 25 starts the engine's ``factor_space`` flag at 1 instead of 0.
  The flag is read only when an engine item starts, which cannot happen in
  reset or in the first cycle after it, and is written before any item can
  start.

On the RTL with the mends of the window control and the register crossing
the draw changed. Run signoff_tapeout_third (release 1.2's RTL) left
survivors 21, 28, 99 and 109, and the mutant check of release 1.1's RTL
(CI) left 21, 25, 28, 99 and 109. Survivor 28 holds the wrapped half
of the window's range mask at 0 for column 45. It is killed by the rate
bench's stream "source 2 ahead, W jumps 62, wraps", in which column 45
stays pivoted and the next packets there come out wrong. Survivors 99 and
109 cannot be told apart from the design.

* Survivor 99 leaves the core side's request synchronizer of the register
  crossing unreset. Its stages reload from the request within two core
  cycles after a core reset, the core side takes a request only after it
  has read it low, and the ring side raises none until two ring cycles
  after the core reset ends, so access and acknowledge never differ.
* Survivor 109 loads the engine's ``pass_target`` in every cycle but the
  pass start. It is read only two cycles after a pass start, and its
  source ``next_target`` changes only at a group commit, which cannot fall
  in the cycle of a pass start and comes two cycles after it at the
  earliest.

12. Release 1.3, the 1.25 GHz Grade
===================================

Release 1.3 is a speed grade of release 1.2. The RTL of release 1.2, the
DEPENDENT counter included, is laid out anew from synthesis with core_clk at
800 ps (1.25 GHz), timed at SS 0.63 V 100 C with hold at FF, on the same die
and with the same macros, pins and pin order. Function, registers and cycle
counts are those of release 1.2, so one systematic packet every 69 cycles
carries 148 Gb/s of payload, and the release latency stays 6 cycles
(4.8 ns). The grade has its own functional constraints and a settings file
that sets again only what differs from release 1.1's settings. Mode shift,
ring_clk and the clock uncertainties are unchanged, and the port budgets
keep their shares of the period, as listed below.

=============================== ================ ================
Item                            Release 1.2      Release 1.3
=============================== ================ ================
core_clk period                 900 ps           800 ps
Ingress input and output delay  585 ps (65%)     520 ps
Egress input and output delay   360 ps (40%)     320 ps
Scan ports in mode func         405 ps (45%)     360 ps
Reset and crossing wire bound   900 ps           800 ps
=============================== ================ ================

12.1 Release 1.2 at 800 ps
--------------------------

Release 1.2's final layout, timed on its own extracted parasitics against
the grade's constraints (run record *Release 1.2's Layout Timed at
800 ps*), misses 800 ps by 76 ps. A path between registers loses exactly
100 ps, an ingress path 35 ps and an egress path 60 ps. The flow's timer
read release 1.2's worst setup path at +24.0 ps where the sign-off read
+35.5 ps, so these figures are the more pessimistic ones. The table gives
the worst path of each class and the items that hold it.

=================================== ======== ======== ========================================
Path                                900 ps   800 ps   Main items at SS
=================================== ======== ======== ========================================
window control, idle count compare  +24.0    -76.0    19 RVT and LVT stages, 695 ps
eliminator, residual to factor      +42.3    -57.7    four hold buffers, 178 ps
SRAM write and address (estimate)   +93.5    -6.5     crossbar mux 491 ps, hold buffer 70 ps
eliminator, factor to residual      +100.3   +0.3     three FAx1 sum stages, 280 ps
s_axis_tready                       +38.1    +3.1     three inverters after the flop, 82 ps
ingress pin to boundary register    +39.7    +4.7     four hold buffers, 156 ps
SRAM read (estimate)                +121.3   +21.3    byte select in five RVT stages, 471 ps
m_axis_tready                       +111.5   +51.5    fan-out to 148 loads, 161 ps
hold at FF, a scan link             +7.6     +7.6     independent of the period
=================================== ======== ======== ========================================

12.2 Causes
-----------

Each cause below was traced in the reports before the setting that
addresses it was changed, in the order in which the grade's runs met
them.

1. Synthesis for 900 ps. Release 1.2's netlist was sized for 900 ps, with
   an idle compare of 19 stages and RVT full adders in the loop's sums. The
   grade synthesizes with its own constraints (71,324 cells, run
   grade_first). After placement the idle compare is no longer among the
   worst endpoints, and the worst ones, in the eliminator behind the
   residual register, keep +40.9 ps with ideal clocks.
2. Detours over the bank strip. With a quarter of every layer held back,
   the incremental route after the repair on global routes detoured the
   banks' write-data nets around an overflow over the strip, and setup fell
   from -13.5 to -128.8 ps (run grade_first). The grade holds back a
   quarter of M2 and M3 and a tenth of M4 to M7, which gave 23 edges over
   capacity and -17.9 ps at global route, and detailed routing ended with
   no violation and +3.9 ps on extracted wires (run grade_second). The
   60 ps gate for detailed routing stays, since the gap between global and
   extracted timing comes from the wires, not from the period.
3. The tree's trunk in the ECO. The sizing of the routed tree (section 6.1)
   resized a load of the root buffer, and the ECO's routing of the root net
   then delayed every register by about 12 ps, so the mean insertion delay
   came out at 337.2 ps where the sizing had left 325.5 ps (run
   grade_second). In the grade, the root, its loads and theirs keep their
   sizes. The sizing then stopped at a spread of 32 ps, since twelve leaves
   of the east branch shared the earliest latency and no single step moved
   them, so the grade sets smaller sizes on that branch's two sub-trunk
   buffers and on two early west leaves before the search. Run grade_third
   keeps a spread of 29.3 ps at SS and 25.1 ps at FF, a mean of 325.1 ps
   and every port group within 6.4 ps.
4. Hold buffers. The repair on global routes reads the clock wires late and
   pads for it. Of release 1.2's 3,100 hold buffers, 739 feed both the row
   memory's write data and eliminator registers (run record *Hold Buffers
   by Their Loads*), and four of them sit behind the residual register,
   ahead of its fan-out, in the loop. The grade keeps the hold margins and
   the ECO's trim of the input ports unchanged, and its loop report gives
   the loop with whatever hold buffers the repair left.
5. The SRAM clock lead. The tap of the SRAM tree aims at 60 ps over the
   registers that drive the SRAMs, at the tree stage. The clock report of
   the routed layout gives the lead over the mean of all registers, 13.7 ps
   at SS and 4.7 ps at FF in run signoff_fifth, and the registers that
   drive the SRAMs sit about 39 ps later than that mean in the grade's
   layout, so a write path loses about 39 ps plus the report's lead. The
   grade keeps the tap, and its write paths are timed with the lead that
   its routed layout reaches.

12.3 Timing Budget
------------------

The budget is that of section 7 at 800 ps, for SS with 5% OCV from the flop
clock pin. Where the grade keeps release 1.2's structure the make-up is
that of release 1.2's path, with its derate, and where it changes the cells
the figure is a budget. Paths through an SRAM are estimates.

======================================= ======================================================= ==========
Path                                    Make-up (ps)                                            Total
======================================= ======================================================= ==========
eliminator, factor to residual          clock-to-q 106, broadcast 230, AND-OR and three sum     660 of 800
                                        stages 240 (SLVT, 376 in RVT), setup 40, uncertainty
                                        25, clock 20
eliminator, residual to factor          clock-to-q 114, select 290, multiply and XOR 200,       675 of 800
                                        setup 30, uncertainty 25, clock 16
ingress pin to first flop               800 - 520 - 25 - 21 setup, section 12.4                 234
s_axis_tready                           800 - 520 - 25 - 90 clock-to-q - 33 (0.1 L) - 10        about 120
                                        offset, for one inverter, the port buffer and its wire
SRAM read                               800 - 240 clock-to-output (typical view, 10% derate)    about 490
                                        - 25 - 25 setup - 18 clock, for the byte select
SRAM write and address                  800 - 14 lead reached - 25 - 61 setup (55 with 10%      about 500
                                        derate) - 126 clock-to-q and derate - 70 hold buffer,
                                        for the crossbar write mux and its wires
m_axis_tready                           800 - 320 - 25 - 21 setup - 34 derate on the clock      about 390
                                        - 10 offset, section 12.4
window control compares                 800 - 107 clock-to-q - 32 setup - 25 - 17 clock         about 620
======================================= ======================================================= ==========

Release 1.2's cells spend 471 ps on the byte select, 491 ps on the write mux
and 695 ps on the idle compare. The grade's routed layout (run grade_third,
its views' parasitics) keeps less than this budget on the loop. Synthesis
at 800 ps left the sums of the factor-to-residual half in RVT (FAx1 and
XNOR2x2, about 300 ps), so that half keeps +76.8 ps at SS, and the
residual-to-factor half keeps +28.7 ps behind three hold buffers (91 ps
at SS) that pad the row memory's write data. The SRAM paths keep +67.7 ps
(read) and +35.9 ps (write and address), estimates on the typical-only
views. A write path loses the lead of its own launching register, which
sits later than the mean: ``u_engine.active[0]`` is clocked 367.2 ps
after the edge and bank 0 296.4 ps, 71 ps apart before reconvergence.
Hold at FF keeps release 1.2's margins (5 ps at placement and tree, 3 ps
in the ECO) and does not depend on the period, but each ps of hold delay
at FF still costs about 2.5 ps at SS.

12.4 Clock Targets
------------------

The port budgets count from the mean clock arrival at the registers, as in
section 7.1. At SS the ingress window is 800 - 520 - 25 - 21 (setup) =
234 ps, 35 ps less than at 900 ps. It holds the input buffer and its wire
(about 44 ps, 15 ps at FF), 0.1 L at SS, the offset, and the hold delay
beyond what the input buffer gives.

Section 7.1 gave 0.1 L an eighth of the window. At 234 ps that would allow
an L of 290 ps, shorter than any tree of this floorplan has reached (319.4
to 378.4 ps in the run record *Clock Tree and ECO Runs on the 2:1 Die*).
The grade keeps the targets of section 7.1, so 0.1 L takes 34 ps, a
seventh of the window, and the window keeps
234 - 44 - 34 - 35 - 2.5 x (5 + 8 + 19 - 15) = about 78 ps of margin when
the hold delay is exactly what FF needs, against 113 ps at 900 ps. The
ECO's trim of the input ports stops while hold at FF keeps 23 ps, which
can cost up to 2.5 x 23 = 57 ps of that margin at SS, so the grade's
ingress paths keep about 20 ps at the least. Its layout keeps +13.0 ps
of setup at SS and +13.4 ps of hold at FF on the ingress inputs by the
flow's timer (run grade_third), and the sign-off reads +0.95 ps of setup
on ``s_axis_tlast`` (run signoff_grade_second), whose reference, the mean
clock arrival, it takes on the final layout.

=============================== =============== =============================================
Target                          Value           Reason
=============================== =============== =============================================
Insertion delay of the          at most 340 ps  0.1 L takes 34 ps, a seventh of the ingress
registers at SS                                 window, and about 19 ps of hold delay at FF
Mean offset of each port        within +-10 ps  an offset early at SS and late at FF costs
register group from the mean    at SS and FF    10 + 2.5 x 10 = 35 ps of the window at most
Register skew, the largest      at most 30 ps   the tree's bound, seen as hold delay by short
less the smallest register      at SS and FF    paths and scan links
latency
=============================== =============== =============================================

The clock report of the ECO stage measures them, as for release 1.1, and
``scripts/check_clocks.py`` holds the grade's layout to them.

12.5 Vt Plan
------------

SLVT may be at most 25% of the cells, about 21,000 of the 84,000 that
release 1.2 places. Flops, clock buffers and clock gates stay RVT (section
8). Hold buffers are better in RVT, which gives more delay per cell and
leaks about a ninetieth as much, but the hold repair may pick any Vt, and
the grade's routed layout holds a few SLVT hold buffers. At SS an SLVT cell of the loop's kinds (FAx1,
XOR2x2, AO332x1, OR5x1) takes about 0.61 of the RVT delay, and an LVT cell
about 0.75. Synthesis maps the logic to all three Vt by slack, and the
repairs swap Vt by slack too, so no cell is assigned a Vt by name. The
table gives where SLVT pays, in order, with the cell counts of the placed
netlist of run grade_first and a budget for each line.

===== ============================================== ================================ ==========
Order Cells                                          In run grade_first               SLVT
===== ============================================== ================================ ==========
1     eliminator loop: AND-OR and three sum stages   1,780 FAx1, 1,914 XOR and XNOR,  6,000
      of the 512 residual bits, factor broadcast,    2,206 AND-OR in the eliminator
      column select and factor multiply
2     crossbar write data, address and enables at    6,558 in the cones of the        4,000
      the macro inputs, last stages first            macros' inputs
3     byte select and read rotation behind the       291 in the cone of the row       1,000
      macros                                         byte register
4     repair buffers on the banks' write-data nets,  not counted                      1,000
      port buffers
5     repair of the paths left short (window         not counted                      up to
      control compares, ECO)                                                          4,800
===== ============================================== ================================ ==========

The budget stops at 16,800 cells (20%), about 4,200 under the limit that
the sign-off checks. Release 1.2 uses 4.2% (3,542 cells), the placement of
run grade_first 5.5% (4,404), and the routed layout of run grade_second
8.6% (7,344 of 85,052).

12.6 Power
----------

The sign-off measures power at TT with the workload at the functional
periods, 117.77 mW for release 1.2 (run signoff_eco_third). At 1.25 GHz the
same workload raises dynamic power by 12.5%, while the SRAM power that the
limits state (16 x 2.0 mW + 2 x 1.2 mW) and the macros' leakage stay fixed.
The make-up is that of the workload script on release 1.1's layout (*RLNC
Decoder Partition: Integration Notes*, section 6), with the SRAM share split
by the macros' Liberty (1.345 pJ per clock edge, 128.9 uW of leakage). Every
figure rests on the typical-only SRAM views and is an estimate.

====================================== ============ =========== ============
Group                                  Release 1.1  Scales with Release 1.3
====================================== ============ =========== ============
Registers, logic and clock tree        25.69 mW     frequency   28.90 mW
SRAM clock and pins, from Liberty      55.66 mW     frequency   62.62 mW
SRAM leakage, from Liberty             2.32 mW      fixed       2.32 mW
SRAM power stated in the limits        34.40 mW     fixed       34.40 mW
Cell leakage at TT                     0.07 mW      SLVT share  0.30 mW
Total                                  118.14 mW                128.54 mW
====================================== ============ =========== ============

Applied to release 1.2's 117.77 mW, the growth of 10.4 mW gives about
128.2 mW, 9% more, two thirds of it in the macros' clock energy. The static
drop grows with the power, from 0.68% (VSS) and 0.61% (VDD) to about
0.74% and 0.66%.
By the Liberty tables over release 1.2's final netlist, its cells leak
0.07 mW at TT and 0.57 mW at SS 100 C, where an RVT cell leaks about 14
times and an SLVT cell about 6 times its TT figure. With the 21,000 SLVT
cells that the limit allows, they would leak about 0.3 mW at TT and 2.1 mW
at SS. The macros have no SS view, so their leakage there is not known.
At the top, eight channels of the grade draw about 83 mW more than eight
of release 1.2, and the workload's back-substitution stretch, which the
integration notes size the top's grid for, rises from 119.99 mW to about
130.6 mW. Each of these is an estimate.

12.7 Drop-in and the Earlier Releases
-------------------------------------

Release 1.3 takes release 1.2's slot at the top, so nothing at its boundary
changes. The grade's settings file sets no floorplan, pin, macro, power grid
or scan setting again, so the die, the 18 macros, the pin order of section
8.1 with its pin shapes (0.024 x 0.384 um) and the M7 supply pins are those
of release 1.1. Three checks hold the grade to that.

* The sign-off configuration of release 1.3 holds the grade's limits, with a
  [frozen] table on release 1.2's final layout that keeps ports, pins, pin
  order and outline. Placement and clock tree are not kept, since the grade
  lays them out anew.
* The view check compares the grade's abstract with release 1.2's pin for
  pin (name, direction, use, layer and rectangle) and in size, and must
  refuse a pin moved by 2 nm, a missing pin and a taller outline.
* Equivalence proves the grade's routed netlist equal to release 1.2's
  patched RTL, and the grade runs release 1.2's bench, whose cycle counts
  hold at any period.

Releases 1.1 and 1.2 stay byte for byte as signed off. The grade builds in
a folder of its own, and a variant's settings are read only when a build
names them. After the grade's changes, a build of each earlier release from
an empty build folder gives its databases, netlists and views byte for byte
as a build of commit 7e84448 does, and its GDS too apart from the dates
that the GDS of that commit carried in its headers. Their sign-off
configurations, limits and constraints stay as they are.

13. Release 1.4, the Grade's Tape-out Layout
============================================

Release 1.4 is the layout of release 1.3 made ready for tape-out. Its RTL,
constraints, locked limits, die, macros, pins and pin order are those of
release 1.3, and the layout is made anew from synthesis by the same
scripts. It adds a fabric of spare cells, so that a functional fix after
the masks can be made in metal, and decap placed before detailed routing.
It also changes two things in the ECO stage, so that the flow's port timing
agrees with the sign-off's and the ingress window keeps more of its margin
(section 13.4). The settings file of release 1.4 starts from the grade's
and sets again only the spare, decap and ECO settings, which are empty or
unchanged for releases 1.1 to 1.3.

13.1 Spare Cells
----------------

The spares are placed in groups. Each group holds the gates that a fix of
some tens of gates in control logic takes, with four XOR and XNOR for the
counters and compares that such fixes hold, and in the control units two
scan flops and one flop with asynchronous set and reset, as listed below.
All are RVT, at the x1 and x2 sizes that the flow's repairs use. The kit
has no two-input multiplexer, so an AOI22 with an inverter of the group
stands in for one.

=========== ================ ===== =============================================
Kind        Cell             Count Use in a fix
=========== ================ ===== =============================================
inv         INVx2            3     polarity, the select of a multiplexer
buf         BUFx2            2     a delay, a long wire
nand2       NAND2x1          3     decodes, enables
nor2        NOR2x1           3     decodes, a synchronous reset term
aoi21       AOI21x1          1     set and hold terms of a state bit
oai21       OAI21x1          1     the same, of the other polarity
aoi22       AOI22x1          2     a multiplexer, with an inverter
oai22       OAI22x1          1     a multiplexer of the other polarity
xor2        XOR2x1           2     a compare, a parity, a counter bit
xnor2       XNOR2x1          2     an equality compare
sdff        SDFHx1           2     a new state bit, a pipeline stage (control
                                   units only)
rdff        DFFASRHQNx1      1     a bit that a reset port must clear at once
                                   (control units only)
tielow      TIELOx1          5     holds the gates' 43 inputs and the flops' D
                                   at 0, at most 10 inputs each
tiehigh     TIEHIx1          1     holds RESETN and SETN at 1 (control units
                                   only)
=========== ================ ===== =============================================

A group of a control unit is 23 spares and 6 tie cells, one of a datapath
20 spares and 5 tie cells. Release 1.4 places 68 groups, 1,516 spares and
392 tie cells, about 1.8% of the placed cells. The groups are denser over
the units in which a fix is most likely (window and release control,
ingress, egress and the register node) than over the datapaths of the
eliminator, the engine and the payload store, whose logic is regular and
is proved by the bench's data checks. The table gives the groups of each
unit with its cell count in release 1.3's layout (run grade_third).

=============================== ============= ======= ========================
Unit                            Cells in 1.3  Groups  Groups per 1,000 cells
=============================== ============= ======= ========================
window and release control      10,417        14      1.3
ingress                         7,796         18      2.3
egress                          4,410         16      3.6
register node, core side        1,525         3       2.0
register node, ring side        424           1       2.4
eliminator                      18,169        5       0.28
engine                          18,777        5       0.27
payload store                   7,667         6       0.78
=============================== ============= ======= ========================

The spares are added after the first global placement and before the scan
chains are stitched. Each unit's cells are found by their instance names.
The first group of a unit goes to its median cell, and each further group
to the unit's cell that lies farthest from every group placed so far, so
the groups cover the whole unit, outlying cells included. The ingress and
egress reach from their edges up into the bank strip, where their boundary
registers and chunk buffers sit in the channels, so they take the most
groups. The legalizer then spreads each group's cells to the free sites
around it. No cell of a control unit may lie farther than 45 um
(Manhattan, between cell centres) from the nearest spare of any kind.
Placed so, the groups left the farthest control cell of release 1.4 44.7 um
from a spare, in the egress (record *Release 1.4, Second Attempt*). A
45 um wire adds about 9 fF.

Every spare flop has its clock pin on the clock port of its unit (core_clk,
and ring_clk for the ring side of the register node) before the tree is
built, so the tree builder balances the 156 flops with the 14,180
registers, and a fix that uses one needs no clock wiring. Only the control
units' groups hold flops: in run tapeout_first, spare flops among the
gated registers of the datapaths and in the bank channels took leaf
buffers of their own (two BUFx8 for the three flops of one store group),
and a datapath fix is the least likely to need new state. The spare scan
flops join the chains like any other scan flop (16 chains of 892 and 893
flops), with SE on the scan enable and D tied low, so they are tested with
the rest, and the tester patterns of release 1.4 are generated anew. The
reset flop is not a scan flop, as the kit has none with both. A fix that
uses it leaves that flop out of the chains, as the reset synchronizers
are, and brings an asynchronous reset path that the fix must synchronize.
The scan flops have no reset, as in the RTL (section 6), so a synchronous
reset term is made with a spare NOR2 or AOI21 in front of D.

Each spare input is on a tie cell of its group and never on a supply rail,
so a metal change lifts one input off its tie without cutting a rail. A
tie holds at most 10 inputs. Spares are named
``spare_<unit>_<group>_<kind>_<index>`` (for example
``spare_window_03_nand2_1``) and their ties ``..._tielow_<n>`` and
``..._tiehigh_<n>``. The gates, the ties and the tie nets are dont_touch,
so no repair sizes, buffers or removes them. The flops are left free,
because a dont_touch flop stops the tree builder, and no repair touches
them since they time no functional path. Synthesis never sees the spares.
``scripts/spare_report.py`` reports them by kind and unit, the largest
distance from a control cell to each kind, and their wiring (clock pin on
the tree, inputs on their group's ties), and fails past 45 um or on a
wiring fault.

13.2 Decap
----------

Decap is placed after the repair on global routes and before detailed
routing, so that the router sees it and nothing is placed over finished
wires. The placement is guided by the static IR drop of VDD and fills the
gaps of the rows where the drop is largest, and fill after routing takes
what is left. The bank strip is kept clear: its channels hold the crossbar
registers and the repair's buffers, and in run tapeout_first decap left
four channels 9 to 12% free. The placement takes one target for the whole
core, so its cells in the strip are taken out again, and the target is set
a tenth above the aim. In the ECO, decap is the one kind of unchanged cell
that is not locked, so it gives way to new and resized cells. The cells'
supply capacitance comes from the kit's extracted cell netlists and
transistor models (``scripts/decap_cap.py``, run at TT, SS and FF), as
below.

=========== ========= ========== ========== ========== =================
Cell        Area um2  TT 0.7 V   SS 0.63 V  FF 0.77 V  fF per um2 at TT
=========== ========= ========== ========== ========== =================
DECAPx1     0.0583    0.56 fF    0.49 fF    0.66 fF    9.6
DECAPx2     0.0875    1.13 fF    0.99 fF    1.34 fF    13.0
DECAPx4     0.1458    2.19 fF    1.91 fF    2.60 fF    15.0
DECAPx6     0.2041    3.25 fF    2.82 fF    3.86 fF    15.9
DECAPx10    0.3208    5.36 fF    4.65 fF    6.38 fF    16.7
=========== ========= ========== ========== ========== =================

At the workload's 128 mW, 0.7 V and 800 ps, the cells switch
0.128 / (0.7^2 x 1.25 GHz) = 209 pF, 146 pC per cycle. The aim is 50 pF,
a quarter of that, which adds to the capacitance of the quiet cells and
wells that the layout does not extract. The placement fills small gaps
with the smaller cells, at about 15 fF per um2, so the aim takes about
3,200 um2 of the 19,900 um2 that release 1.3's cells and macros leave free
in the core, 16%. The rest stays for routing, the ECO's repair and a later
metal-only change, whose cells are the spares. A decap can also give way to
a cell of a base-layer change. By the transistor models a DECAPx10 leaks
25 pA at TT, 0.5 uW for 20,000 cells, and the Liberty holds no decap, so
the sign-off's power does not count it.

13.3 Expected Cost
------------------

The cost over release 1.3 (run signoff_grade_second) was estimated as
below, before the layout; the last column is what run
signoff_tapeout_first measured.

=============================== ============== ====================== ==========================
Figure                          Release 1.3    Release 1.4, expected  Release 1.4, measured
=============================== ============== ====================== ==========================
placed cells, spares and ties   84,973         about 86,900, with     86,633, with 1,908 spares
                                               1,908 spares and ties  and ties
utilization, without decap      66.2%          about 66.6%            66.5%
utilization, with decap         66.2%          about 72%              71.9%
wire length                     1.127e6 um     about 0.2% more        1.1316e6 um, 0.4% more
power at the workload           128.09 mW      about 0.2 mW more      128.24 mW, 0.15 mW more
cell leakage at TT              0.110 mW       about the same, spares 0.105 mW; spares and ties
                                               leak about 2 uW        0.21 uW
=============================== ============== ====================== ==========================

Release 1.3's cell leakage was first given here as 0.30 mW, which is not
the sign-off's figure: its power check's instance table gives 0.110 mW for
the standard cells (2.32 mW for the SRAMs, an estimate). The placed cells
came out 267 under the estimate: without spares and ties there are 84,725,
248 fewer than in release 1.3, of which 24 are hold buffers (3,176
against 3,200); the rest were not traced. Power
and leakage rest on the typical-only SRAM views and are estimates.

The spares and their legalization move some cells, so the repair and the
tree come out differently. The clock targets, the loop and the ports are
therefore closed again on release 1.4's own layout.

After three attempts (records *Release 1.4, First Attempt* to *Third
Attempt*) the register spread and the egress groups' offsets stay past
their targets of section 12.4, as listed below. The egress registers at
the east end of the tree arrive about 15 ps before the mean at SS and the
ingress chunk buffer's sixteen gated branches about 17 ps after it, and
the ECO's sizing finds no single step that lowers either end. Setup and
hold meet at both corners with these figures, so the spread costs no path.
Each stays open with a bound that ``make check-clocks`` holds.

=============================== ============ ============== ==============
Target                          Value        tapeout_third  Bound listed
=============================== ============ ============== ==============
register spread at SS           30 ps        36.9 ps        38 ps
register spread at FF           30 ps        33.3 ps        34 ps
egress offset at SS             +-10 ps      -10.6 ps       11 ps
egress ready offset at SS       +-10 ps      -10.1 ps       11 ps
=============================== ============ ============== ==============

13.4 Port Timing and the Ingress Window
---------------------------------------

On release 1.3's final layout the ECO's report read ``s_axis_tlast`` at
+10.2 ps of setup at SS and the sign-off at +0.95 ps. The two reports of
that path were compared term by term on the final database (run
port_timing), as below.

=============================== ================================ ================================
Term (ps)                       Flow, ECO stage                  Sign-off
=============================== ================================ ================================
reference register              ``u_engine.list_slot[32][2]``    ``u_ingress.stage_vector[55]``
chosen                          at read_sdc, before any wire     on its own SPEF, SS only
                                is loaded, both corners
reference late arrival          346.15                           356.8
input delay                     520                              520
port and data path              177.42                           178.7
capture clock, early            296.07                           299.1
uncertainty, reconvergence      25, 0                            25, 0
setup time                      16.96                            17.7
slack                           +10.54                           +0.95
=============================== ================================ ================================

A session of the flow on the final database reads +10.54 ps, kinder than
the sign-off by 9.6 ps, for the causes below.

1. The ECO read the SDC straight after loading the routed database, so the
   SDC chose its reference register, the one nearest the mean clock
   arrival, on a tree without wires (mean 195 ps at SS against 325 ps
   extracted). That register sat 11.3 ps before the mean of the routed
   tree. An early reference is kind to inputs and harsh on outputs. Reading
   the SDC again on the final extracted tree is worth 3.6 ps here.
2. The router's extraction reads the core_clk tree 1.6% faster than the
   sign-off's (mean 325.1 against 330.5 ps at SS), which is worth 4.8 ps.
   OpenROAD's extraction of the final DEF, with the platform's cut
   resistances, gives the sign-off's SPEF.
3. A near tie between two registers ranked differently in the two timers,
   and delay calculation, make up 1.3 ps.
4. The flow chose one reference for both corners, the sign-off one a corner.
   That moved this path by 0.1 ps the other way, and matters more for hold
   and outputs.

The router also times an output's reference on the capture side with a
reconvergence credit, where the sign-off takes the data side without one,
so the flow read the outputs 11 to 42 ps harsher than the sign-off. The
record of release 1.3 gave the reference taken before the tree sizing as
the cause, which would have made the flow pessimistic, not kind, and was
wrong.

Release 1.4's ECO therefore routes the sized tree before its repair, times
OpenROAD's extraction of the routed DEF, and reads the SDC again on it. The
port budgets are then bound a corner at a time: an input's setup budget to
the register nearest the mean at SS and its hold budget to the one nearest
the mean at FF, and an output's budget as a fixed value less that
register's arrival at the corner. The repair and the final reports work on
that timing. On release 1.3's final database this gives the sign-off's
worst slack of every port group within 2 ps (run port_timing), as the
table shows for setup. Release 1.4's own comparison is in its sign-off
record.

=================== ======================= ======================= =======================
Port group          SS setup, flow as       SS setup, bound on the  SS setup, sign-off
                    released                sign-off's extraction
=================== ======================= ======================= =======================
ingress inputs      +10.16                  +2.27                   +0.95
s_axis_tready       +51.37                  +94.98                  +96.31
m_axis_tready       +80.09                  +80.00                  +79.17
egress outputs      +138.66                 +175.00                 +176.23
ring inputs         +4,690.35               +4,695.39               +4,695.70
ring outputs        +5,074.88               +5,088.77               +5,088.84
scan inputs         +93.13                  +89.30                  +88.10
scan outputs        +155.73                 +196.57                 +197.76
=================== ======================= ======================= =======================

Hold at FF agrees within 0.5 ps on every group but ``m_axis_tready``,
which the router reads 2.9 ps low unless it times the inputs of a gate that
carry one signal one by one, as the sign-off's timer does. The ECO sets
that. Budgets bound so read kind at the corner they are not bound for
(outputs 140 to 180 ps at FF setup and SS hold, inputs up to 6 ps at SS
hold), where the sign-off's margins are at least 32 ps.

Of the ingress window of 234 ps (section 12.4), release 1.3 gave most of
the planned margin of about 78 ps to hold delay. The repair pads with
BUFx2 and BUFx4, and from the Liberty tables (``scripts/hold_cells.py``,
RVT, a stage driving its own kind and 1 fF) the kit's hold cells compare as
below.

=========== ========= ============ ============ ========== ===============
Cell        Area um2  Hold at FF   Delay at SS  SS / FF    FF ps per um2
=========== ========= ============ ============ ========== ===============
BUFx2       0.0729    14.0 ps      31.5 ps      2.25       192
BUFx4       0.1021    17.7 ps      40.6 ps      2.30       173
HB1xp67     0.0583    16.9 ps      37.0 ps      2.20       289
HB2xp67     0.0729    25.0 ps      59.9 ps      2.40       342
HB4xp67     0.1021    43.4 ps      112.9 ps     2.60       425
=========== ========= ============ ============ ========== ===============

No hold cell gives more hold delay at FF for less delay at SS. HB1xp67
costs what BUFx2 costs at SS for each ps of hold at FF, in 20% less area,
and the larger hold cells slow down more at SS. Release 1.4 lets the repairs
use HB1xp67 in RVT and keeps the other xp cells out.

The trim of release 1.3 lost most of its work: the ECO's hold repair came
after it and put back 75 of the 143 buffers that it had taken off
``s_axis_tdata``, each on a port left just over its margin. The trim also
followed a port's chain through buffers only, so it never reached the hold
buffers behind the rebuffering inverters of ``s_axis_tlast`` and
``s_axis_tvalid``. In release 1.4 the trim comes after the hold repair,
follows inverters and hold cells too, and stops at 24 ps of hold at FF
(the ECO's margin of 3 ps and 21 ps, more than any one stage's delay of
at most 20 ps at FF). On release 1.3's figures that takes two buffers off
``s_axis_tlast`` and one off ``s_axis_tvalid``, about 71 and 41 ps at SS.
A port left at 24 ps of hold costs about 2.5 x 24 = 60 ps of the window at
SS on extracted wires (section 12.4), so the ingress keeps about 18 ps at
the least by this budget. The same budget foretold at least 20 ps for
release 1.3, which the sign-off read at +0.95 ps, so the budget is no
proof. Release 1.4's configuration holds a goal of +10 ps of sign-off
setup slack at SS on every path, and only its sign-off run shows it met.

The boundary registers of ``s_axis_tdata`` sit 24 to 72 um from their pins,
and that of ``s_axis_tlast`` 140 um. Their wires have the same resistance and
capacitance at both corners, so only the drivers' delays change, by 2.0 to
2.3 times as a hold buffer's do, and a shorter wire would only be padded
again at the same cost. The registers stay where the placer puts them.

13.5 Drop-in and the Earlier Releases
-------------------------------------

Release 1.4 takes release 1.3's slot at the top. Its sign-off configuration
holds the grade's locked limits with a [frozen] table on release 1.3's final
layout that keeps ports, pins, pin order and outline, and a goal of at
least +10 ps of setup slack at SS. The view check compares its abstract with
release 1.3's pin for pin. The spare and decap steps are no-ops for
releases 1.1 to 1.3, whose builds from an empty build folder must equal
those of commit 2430b9f byte for byte.
