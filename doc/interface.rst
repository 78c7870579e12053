=======================================
RLNC Decoder Interface Specification
=======================================

The decoder takes coded packets on a 128-bit AXI4-Stream ingress and
releases decoded source packets, in sequence order, on a 128-bit
AXI4-Stream egress. A register ring on its own clock reads its counters and
sets its idle limit and flush. This document gives what is seen at the
ports and registers of releases 1.1 and 1.2, which differ only in how
dependent packets are counted (sections 3.2 and 5). The design itself is in
the *RLNC Decoder Partition: Design Specification*.

1. Ports
========

Every functional port is registered at the boundary except
``m_axis_tready``, which drives the egress output register's load enable
directly.

================= ===== ===== ========= ====== ==========================================
Port              Dir   Width Clock     Edge   Description
================= ===== ===== ========= ====== ==========================================
core_clk          in    1               south  core clock, 1.11 GHz
core_rst_n        in    1     async     south  core domain reset, active low
s_axis_tdata      in    128   core_clk  west   ingress data
s_axis_tvalid     in    1     core_clk  west   ingress valid
s_axis_tlast      in    1     core_clk  west   ingress last beat of a packet
s_axis_tready     out   1     core_clk  west   ingress ready, from a flop
m_axis_tdata      out   128   core_clk  east   egress data
m_axis_tvalid     out   1     core_clk  east   egress valid
m_axis_tlast      out   1     core_clk  east   egress last beat of a packet
m_axis_tready     in    1     core_clk  east   egress ready
ring_clk          in    1               south  register ring clock, 100 MHz
ring_rst_n        in    1     async     south  ring domain reset, active low
ring_in_data      in    16    ring_clk  south  ring flit from the previous node
ring_in_valid     in    1     ring_clk  south  ring flit valid
ring_out_data     out   16    ring_clk  south  ring flit to the next node
ring_out_valid    out   1     ring_clk  south  ring flit valid
scan_en           in    1               south  scan shift enable, 0 in functional mode
scan_in           in    16              south  scan chain inputs
scan_out          out   16              south  scan chain outputs, tied low in the RTL
================= ===== ===== ========= ====== ==========================================

Both streams follow AXI4-Stream: a beat transfers in a cycle in which valid
and ready are both high, and a source holds its beat until it transfers.

2. Packet Formats
=================

2.1 Ingress
-----------

An ingress packet is exactly 69 beats, with ``s_axis_tlast`` on beat 68
only. Bytes are little-endian within a beat: byte k of a beat is
``tdata[8k+7:8k]``.

======== ================ =====================================================
Beat     Bits             Content
======== ================ =====================================================
0        [15:0]           ``window_start`` W, sequence number of the first
                          source of the coding window
0        [31:16]          packet sequence number
0        [127:32]         reserved, ignored
1 to 4   byte k of beat b coefficient j = 16(b - 1) + k, applied to source
                          W + j modulo 2^16
5 to 68  byte k of beat b payload byte 16(b - 5) + k
======== ================ =====================================================

A systematic packet for source s carries a unit vector: coefficient
s - W is 1 and all others are 0. The payload of a coded packet is the sum
over j of coefficient j times the payload of source W + j, bytewise in
GF(256) with the polynomial 0x11D.

2.2 Egress
----------

An egress packet is 65 beats, with ``m_axis_tlast`` on beat 64 only.

======== ================ =====================================================
Beat     Bits             Content
======== ================ =====================================================
0        [15:0]           source sequence number
0        [127:16]         zero
1 to 64  byte k of beat b payload byte 16(b - 1) + k
======== ================ =====================================================

Sources leave in sequence order. A source that the window declares lost is
skipped, so the sequence numbers of consecutive egress packets can jump.
A source is released at most once between resets and flushes.

3. Decoding Behavior
====================

3.1 Normal operation
--------------------

A systematic packet whose source is new to the window is released as soon
as every older source in the window is released or lost. With no gap ahead
of it, its first egress beat transfers at most 8 cycles after its last
ingress beat, and a stream of such packets back to back flows at one packet
every 69 cycles in and out.

A repair packet is reduced against the rows held. Each source is released
once the rows held determine it and every older source is released or lost.
The window rules are those of the design specification, section 5. The
reference model (``model/rlnc_model.py``) implements them packet by packet
and is the reference for the egress stream.

3.2 Dropped packets
-------------------

A packet is dropped for one of the reasons below, which increments the
counter of section 5 given for the release. A packet counts at most once.

============ ======================================================= =========== ===========
Reason       Condition                                               Release 1.1 Release 1.2
============ ======================================================= =========== ===========
length       ``s_axis_tlast`` on a beat other than 68, or no         DROPPED     DROPPED
             ``s_axis_tlast`` by beat 68. Only the header's slide
             takes effect.
stale        a nonzero coefficient for a source older than the       STALE       STALE
             window base
redundant    support within resolved columns, or all 64 columns      REDUNDANT   REDUNDANT
             pivoted. The payload is not stored.
dependent    the vector reduces to zero against the rows held        REDUNDANT   DEPENDENT
epoch        a flush ran between the packet's header and its commit  none        none
============ ======================================================= =========== ===========

A vector with no nonzero coefficient has empty support, so it is redundant.
Stale and redundant packets are dropped at their header and do not count
again at a bad tlast. The dependent and epoch checks are made at the
packet's commit, which needs a good ``s_axis_tlast``, so a packet of wrong
length that passed its header counts as length. A packet that a flush drops
after its header counts nowhere if its ``s_axis_tlast`` is good and as
length if it is not, and a redundant packet keeps the count of its header.
A packet that ends before beat 4 has no effect and counts nowhere.

A dependent packet points to coding loss at the encoder, and a redundant one
to repair sent beyond need. Release 1.1 counts both in REDUNDANT. Release 1.2
counts them apart.

4. Register Ring
================

The ring carries 16-bit flits on ``ring_in_data`` and ``ring_out_data``,
each qualified by its valid. A frame is three consecutive valid flits. The
ring master sends one request frame and waits for its response before it
sends the next.

======= ============ =========================================================
Flit    Bits         Request
======= ============ =========================================================
0       [15:14]      operation: 01 read, 10 write
0       [13:8]       hop count
0       [7:0]        register address
1       [15:0]       write data [31:16], zero for a read
2       [15:0]       write data [15:0], zero for a read
======= ============ =========================================================

A node takes a request whose hop count is 0. It forwards any other request
with its hop count less one, and forwards responses (operation 11) and
frames with operation 00 unchanged, one cycle later. A frame whose valid
drops before its third flit is discarded. A node that forwards such a frame
passes on the flits that came. The node that would take it raises no
request.

For each request it takes, the node sends one response frame once the
access is complete.

======= ============ =========================================================
Flit    Bits         Response
======= ============ =========================================================
0       [15:14]      11
0       [13:8]       status: bit 0 core in reset, bit 1 unknown address
0       [7:0]        register address
1       [15:0]       read data [31:16], or the written data
2       [15:0]       read data [15:0], or the written data
======= ============ =========================================================

A core register accessed while the core domain is in reset reads zero with
status bit 0 set, and a write to it is ignored. Ring-domain registers
answer at any time. Every core reset, however short, cancels the core
register access in flight, which is then answered with status bit 0 and has
no effect after the reset. An access answered with status bit 0 clear has
taken effect exactly once. The ring side sees a core reset at its next
edge and releases it through a two-flop synchronizer, so status bit 0
stays set for up to three ring cycles after ``core_rst_n`` rises. A core
counter reads zero either way, since the reset cleared it.

5. Registers
============

Registers are 32 bits wide. Core registers cross to core_clk and take
effect in the core cycle in which the request arrives there. A counter is
32 bits, wraps, and clears at core reset.

The register map of both releases is below. A register marked with one
release exists, or has the description given, in that release only.

======== ================== ======= ====== ====== ========== ==============================================
Address  Name               Release Domain Access Reset      Description
======== ================== ======= ====== ====== ========== ==============================================
0x00     ID                 both    ring   RO     0x524C4E43 block identifier
0x01     SCRATCH            both    ring   RW     0          scratch register
0x02     STATUS             both    core   RO     0x1        [0] window empty, [1] flush running,
                                                             [2] ingress stalled
0x03     CONTROL            both    core   WO     0          [0] write 1 to start a flush
0x04     IDLE_LIMIT         both    core   RW     0x00100000 idle flush limit in core cycles, 0 disables
0x05     EPOCH              both    core   RO     0          flushes since reset, 16 bits
0x06     WINDOW             both    core   RO     0          [15:0] window base, [31:16] release pointer
0x07     COMMITTED          both    core   RO     0          packets committed
0x08     DROPPED            both    core   RO     0          packets dropped for length
0x09     STALE              both    core   RO     0          packets dropped as stale
0x0A     REDUNDANT          1.1     core   RO     0          packets dropped as redundant or dependent
0x0A     REDUNDANT          1.2     core   RO     0          packets dropped as redundant only
0x0B     RELEASED           both    core   RO     0          sources released
0x0C     LOST               both    core   RO     0          sources declared lost
0x0D     DEPENDENT          1.2     core   RO     0          packets dropped as dependent
======== ================== ======= ====== ====== ========== ==============================================

STATUS bit 0 reads 1 while the window holds no pivoted column, released rows
included, so it reads 0 while only released rows are held.

Any other address answers with status bit 1 set and reads zero while the
core is out of reset. In core reset it answers as a core register does,
with status bit 0. In release 1.1 this includes 0x0D, so a read of 0x0D with the core out of reset tells
the two releases apart. ID reads the same in both.

6. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain.

A core reset alone empties the window, drops any partial packet on either
stream, holds ``s_axis_tready`` and ``m_axis_tvalid`` low and keeps the
ring running. Ring reads of core registers then return zero with status
bit 0 set. As in AXI4-Stream, core_rst_n is also the reset of the stream
source and sink, so a frame cut by reset is discarded by both, and the first
ingress beat after reset is taken as a header. The SRAM contents are not
reset and are never read before they are written.

A ring reset alone leaves decoding untouched. It discards a partial frame
and an access in progress, and sets SCRATCH to 0; a core register write
already passed to the core domain still takes effect there.

``s_axis_tready`` and ``m_axis_tvalid`` stay low from reset until the
synchronized reset has been released. The first ingress beat can transfer
at the fourth rising edge of core_clk after ``core_rst_n`` rises. The first
flit of a ring frame can be sampled at the third rising edge of ring_clk
after ``ring_rst_n`` rises.

7. Contention
=============

Where requests meet on one resource the outcome, or that the order is free,
is below.

=================================== =================================================================
Resource and requests               Outcome
=================================== =================================================================
Bank pair: engine streams           never meet, by the pass schedule
Bank pair: engine and ingress       engine first; the ingress write waits for its pair to be free
Bank pair: ingress and release      ingress first; the release read waits
Row memory: reduction read and      a reduction reads only after every earlier item's row write;
commit write                        a read and a write never share a cycle
Eliminator: packet vector and sweep the packet vector first, except the sweep of a retiring column,
                                    which goes ahead of it
Slot: release read and engine read  both may run; the slot is freed when both have ended
Slot: reuse                         only after release read, engine passes and ingress fill end
Ring register and counter update    a read returns the value before or after an update in the same
                                    cycle; the order is free
Ring write of IDLE_LIMIT            takes effect the cycle after the request reaches the core domain.
                                    A limit written at or below the count already reached starts the
                                    idle flush at once.
Flush and traffic                   a flush waits for the item in the eliminator, then retires every
                                    column; a packet whose header came before it is dropped at commit
Flush requested while a flush is    it joins that flush, and EPOCH advances once. A request that meets
pending or running (ring or idle    the end of that flush may start a second.
limit)
Redundancy check and a pending      a packet whose support becomes resolved only when a pending sweep
sweep                               commits counts as redundant or, in release 1.2, as dependent. The
                                    order is free.
Core reset and ring access          the ring answers with status bit 0 and zero data
Ring reset and core traffic         decoding is unaffected
=================================== =================================================================
