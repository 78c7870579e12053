=====================================
RLNC Decoder Design Review Findings
=====================================

The plan was reviewed before design work by working concrete cases through
it. Each finding below is a failing case of the plan as it then stood, with
the fix now in the design specification. Section 3 names the test or run
that covers each one.

1. First Review
===============

The findings of the first review are listed below.

=== ======== ======================================================= =====================================================
#   Severity Failing case                                            Fix
=== ======== ======================================================= =====================================================
1   high     Source B lost, full-window repair R in the eliminator,  Header window actions wait until the previous packet
             systematic B+64 back to back. B+64's slide declares B   has committed or been dropped (spec section 5,
             lost and frees its slot, then R commits into the        rule 1).
             column that now means B+64.
2   high     Sources 10 and 20 lost, row 10 = e10 + b*e20. A repair  Redundant only if the support lies within resolved
             with c20 = 0 was called redundant though it resolves    columns or all 64 columns are pivoted (rule 6).
             both.
3   high     All 64 slots held by released columns. A header that    Header and coefficient beats are accepted without a
             waits for a slot before its slide never enters, and a   slot, and only payload beats wait (rule 1).
             repair deadlocks ingress.
4   high     Losses at 5, 6 and 16. R3 is reduced against old row    Commit order equals reduction order, and a sweep
             5 while the sweep of row 5 commits first, so R3's        reduced during a tlast wait commits after the packet
             payload uses the new slot contents.                      (rule 7).
5   high     Two oldest sources lost and both repairs received.      A pivoted unresolved retiring column is swept first,
             B+64's slide declares B lost although two equations     and is lost only if its swept row still touches an
             for two unknowns are held.                              unpivoted column (rule 4).
6   high     An outage of 40,000 sources reads as a stale packet,    An idle limit of 2^20 cycles releases what is
             and one of 65,512 releases old payloads under current   resolved, declares the rest lost and empties the
             numbers.                                                window (rules 11 and 12).
7   high     With m_axis_tready registered, the sender sends every   m_axis_tready enables the egress output register and
             other cycle, 130 cycles a packet.                       FIFO pop directly (section 2).
8   medium   The slot of a recovered loss returns only after the     A slot returns after the last pass that reads it, by a
             whole 16-pass job, about 520 cycles of stall.           per-slot count (rule 9).
9   medium   FIFO pointers and write-valid bits behind clock gates   Every clock gate enable includes its domain's reset
             whose enables are low in reset keep X or stale state.   (section 6).
10  medium   Core reset at egress beat 30 cuts a frame, and on       core_rst_n resets both streams, a frame of wrong
             ingress beat 31 of an old packet is taken as a header.  length is dropped, and the parser resynchronizes at
                                                                     the next tlast (rule 10).
11  medium   The loop budget used SLVT figures. With RVT flops and   Factor look-ahead in the first RTL (section 4.2).
             LVT logic the direct loop needs 880 ps.
12  low      Passes that wait for the previous pass's whole          Passes run back to back from phase 0, and
             write-back take up to 688 cycles for 16 passes.         read-after-write holds per chunk pair by the schedule.
=== ======== ======================================================= =====================================================

2. Second Review
================

A second reading of the plan, with the design specification as it then
stood, gave the four cases below.

=== ======== ======================================================= =====================================================
#   Severity Failing case                                            Fix
=== ======== ======================================================= =====================================================
13  high     The egress is held for 1 ms while source 131 waits for  The idle counter counts only cycles in which the
             its repair. The idle flush fires, declares 131 lost and ingress is ready with no beat offered and the egress
             drops the repair's commit.                              is not held (rule 11).
14  high     Row 1 = {1, 2} is never swept because the release       A flush retires every held column under rule 4, with
             pointer is stuck at column 0, so the idle flush         sweeps and releases (rule 12).
             discards source 1 although it is recoverable.
15  high     A repair that meets no pivot gets zero engine passes,   A new row whose scale is not 1 gets at least one pass
             so its payload is never normalized.                     (section 4.4).
16  high     A truncated packet's slide empties the window, and a    While the window is empty, B never goes back to or
             copy of the last released source then sets B backwards  behind the last released source (rule 3).
             and is released twice.
=== ======== ======================================================= =====================================================

3. Third Review
===============

A third review took only the requirements and the changed sections of the
plan: the clock structure, the insertion-delay and port-register targets,
the shift clocks, the 2:1 outline and the written pin order. It ran while the
first layout runs on them went on. It worked the ingress, egress and
m_axis_tready windows at SS and FF, every pin position against the tracks
and the edge, the two lockup-latch links at both corners, and the outline
arithmetic, and found the four cases below. The shift links, the port paths
and the pin positions showed no fault.

=== ======== ======================================================= =====================================================
#   Severity Failing case                                            Fix
=== ======== ======================================================= =====================================================
17  medium   Eight pairs of 16.72 um banks with pin channels of      The channel is derived from the core: 8.964 um with
             about 10 um need 347.5 um, but the core is 340.848 um   pairs 0.048 um apart (section 8, item 1).
             wide.
18  low      The margin note gave the die as 4.32 um wider than      4.752 um (88 sites), split as a 4.320 um west margin,
             8-row margins all round make it; it is 4.752 um.        on the grid of sites and tracks, and a 4.752 um east
                                                                     margin (section 8).
19  low      The 60 ps SRAM clock lead was charged to the read       The write and address row carries the lead, about
             paths, which gain it; the write and address paths       590 ps for the write mux (section 7).
             lose it, and their row had no total.
20  low      The ingress window was given as about 250 ps in one     One figure each, 269 and 450 ps, derived in section
             place and 269 ps in another; m_axis_tready's about      7.1.
             435 ps works out to 450.
=== ======== ======================================================= =====================================================

4. Coverage
===========

Bench runs are named by their plusargs, and each case inside a run prints
its name. Model tests are in ``model/test_model.py``.

=== ====================================================================================================
#   Test or run
=== ====================================================================================================
1   run recovery, cases "oldest column lost, full-window repair, next source back to back" and "mid-window
    loss while the engine runs a full-window job"; replay case review_pairs; the pipeline protocol model
2   run redundancy, case "repair over a pivoted but unresolved column"; replay cases review_pairs and
    zero_rich
3   run redundancy, case "systematic stream with a redundant repair every 16 sources"
4   run recovery, case "losses at 5, 6 and 16 with repairs back to back"; the pipeline protocol model
5   run recovery, case "two oldest lost, two full-window repairs, next source back to back"
6   run idle, case "idle flush across sequence jumps" (jumps of 2^15+100 and 2^16-24)
7   run workload (packet_cycles); runs ready with seeds 1 and 2; SS timing of the m_axis_tready path
8   run workload (ingress_stall_cycles over the repair stretch)
9   the four-state simulation from all X (scripts/four_state.py); run core_reset, case "core reset with the egress FIFO full and the
    engine mid-pass"
10  run core_reset, the four cases of a core reset at ingress beat 30 and at egress beat 30
11  the placed timing report of the residual and factor registers at SS (runs/sizing.rst)
12  run recovery, the 63-factor job time check; the engine's read-after-write assertion
13  run window, case "egress held past the idle limit, repair of the missing source"
14  run window, case "source 0 missing, repair of sources 1 and 2 ahead of source 2"; model test
15  run window, case "repair 2 x source 0 + source 1 ahead of source 1"; model test
16  run window, case "copy of a released source after a truncated slide"; model test
17  the floorplan stage of runs signoff_fourth and signoff_fifth (bank channel 8.964 um in its floorplan
    report); the floorplan check, bank pairs back to back
18  the floorplan check in runs signoff_fourth and signoff_fifth: die aspect, die area and core outline
    with its margins
19  runs signoff_fourth and signoff_fifth, slack at SS of the SRAM write and address paths; the clock
    report's SRAM lead
20  runs signoff_fourth and signoff_fifth, slack at SS of the ingress and m_axis_tready port paths
=== ====================================================================================================

5. Release 1.2 Review
=====================

The DEPENDENT counter of release 1.2 was reviewed against the requirements,
the interface document and the design specification, section 11, by
working the cases below through the patched RTL, with short simulations of
the patched bench. The review found no counting fault. Its findings on the
documents and the bench are listed below with their covering test, or as
open where no test covers them.

=== ======== ======================================================= =====================================================
#   Severity Case and finding                                        Fix, covering test or run
=== ======== ======================================================= =====================================================
21  low      A dependent packet and a redundant packet commit back   Each counter has its own incrementer, and the two
             to back. Each counter must move by one.                 pulses come from one state machine. Dependent then
                                                                     redundant: run redundancy, case "repair stream with a
                                                                     dependent and a redundant packet every block".
                                                                     Redundant then dependent: run redundancy, case
                                                                     "redundant packets straight before dependent
                                                                     packets", with unequal counts so that swapped pulses
                                                                     show.
22  medium   A flush between the header and the commit of a          Interface section 3.2 now says that such a packet
             dependent packet. The documents did not say how a bad   counts nowhere with a good tlast, as length with a
             tlast after the flush counts.                           bad one, and that a redundant packet keeps its
                                                                     header's count. Runs protocol and idle, cases "flush
                                                                     in the tlast wait of a dependent packet", "flush in
                                                                     the tlast wait of a redundant packet" and "idle flush
                                                                     in the tlast wait of a dependent packet", each with a
                                                                     good and a bad tlast.
23  medium   A ring read of 0x0D issued in core reset and answered   Interface section 4 now gives the window. Run resets,
             across its release. Status bit 0 stays set for up to    cases "DEPENDENT read across the core reset release,
             three ring cycles after core_rst_n rises; the data is   step 0" to "step 23", moves the release over the read
             zero either way.                                        and checks zero data, bit 0 set where the answer
                                                                     began in reset and clear more than three ring cycles
                                                                     after the release. Weak: a status delay of three more
                                                                     ring flops failed one step only, and a shorter one
                                                                     may pass.
24  low      The window's signal table in the specification did not  Section 10.2 lists the dependent pulse.
             list event_dependent.
25  low      Run ready checks REDUNDANT plus DEPENDENT against the   Run ready now checks each counter. Its extra packets
             extra packets, not each counter.                        are of classes whose count follows from what was
                                                                     sent. An extra packet over a column that still waits
                                                                     for its sweep, whose class depends on the egress
                                                                     timing, is sent only by release 1.1's run ready and
                                                                     is checked per counter by no run (open).
26  low      The ring unit bench's DEPENDENT checks, with pulses in  make units-1.2 runs the six unit benches on the
             the same and in adjacent cycles, run in no make target  patched RTL, and make units those of release 1.1;
             or sign-off bench.                                      both are in CI. The patched ring bench fails when
                                                                     DEPENDENT counts the redundant pulse. The ingress
                                                                     unit bench did not compile against the current ports
                                                                     and was brought up to them.
=== ======== ======================================================= =====================================================

6. Surviving Mutants of Release 1.1
===================================

Runs signoff_fourth and signoff_fifth left three survivors of the mutant
check, listed below with their state.

=== ================================================== ===============================================================
#   Mutant                                             Covering test or argument
=== ================================================== ===============================================================
90  sweep_start inverted in the condition of           Killed by run protocol, case "sweep behind a packet, last beat
    u_window.sweep_behind_packet                       N cycles late" (release 1.1 bench and the patched bench)
21  ~reset stuck at 1 in                               Survivor. No test at the ports and registers can tell it apart,
    u_row_memory.u_sram_high.enable                    as the design specification argues in section 11.4.
25  reset value of u_engine.factor_space stuck at 1    Survivor, argued in the design specification, section 11.4.
=== ================================================== ===============================================================

7. Release 1.2 Findings at the Grade
====================================

Three findings on release 1.2 were taken up with the grade. Each is listed
with the run or check that now covers it.

=== ======== ======================================================= =====================================================
#   Severity Case and finding                                        Fix, covering test or run
=== ======== ======================================================= =====================================================
27  medium   The README tied all 3,100 hold buffers to the SRAM      ``scripts/hold_buffer_loads.py`` counts a netlist's
             clock lead, which fell from 55.8 to 13.7 ps while the   hold buffers by their loads (``make hold-buffers``),
             count rose only from 2,976 to 3,100.                    and refuses buffers on clock pins (``make
                                                                     hold-buffers-fails``). On both releases at most
                                                                     1,275 buffers stand on paths into SRAM inputs, 530
                                                                     on paths into SRAM inputs alone (run record *Hold
                                                                     Buffers by Their Loads*). The README and the
                                                                     specification, section 7, say so.
28  medium   An empty patch in the ECO's list was skipped without a  Every listed patch must be non-empty, whole by its
             word, so an emptied ``eco/rtl.patch`` would build       hunk counts (``scripts/check_patch.py``) and apply
             release 1.1's RTL under release 1.2's name.             without a message. ``make change-src-fails`` shows
                                                                     the stop on an empty patch and on copies of
                                                                     ``eco/rtl.patch`` cut inside a line and inside a
                                                                     hunk. The empty ``eco/design.patch`` is gone. Weak:
                                                                     a patch cut exactly between two hunks is a smaller
                                                                     whole patch and passes.
29  medium   CI was at the whole of its 30-minute aim, with the      ``make ci`` runs three groups side by side (benches
             grade's flow still to come.                             and mutants, releases 1.1 and 1.2, the grade), each
                                                                     in order at the pinned thread count; its time is in
                                                                     the README. Release 1.4 took the grade's place and
                                                                     stops at detailed routing, since its ECO stage put
                                                                     CI at 2,242 s (1,623 s without it, commit fc23e69).
=== ======== ======================================================= =====================================================

8. Release 1.3 Review
=====================

Section 12 of the design specification was reviewed against the
requirements, both limits files, the grade's reports and the records by
working the cases below through it. Each finding is listed with its fix
and the run or check that covers it, or as open.

=== ======== ======================================================= =====================================================
#   Severity Case and finding                                        Fix, covering test or run
=== ======== ======================================================= =====================================================
30  high     The loop at SS after routing: residual to factor kept   Section 12.3 gives the routed figures of run
             +23.2 ps and factor to residual +76.8 ps, against the   grade_third (+28.7 and +76.8 ps, views' parasitics,
             "more than 100 ps" of the budget. Hold buffers for the  ``make paths``) and the hold buffers on the loop.
             row memory's write data sit behind the residual         Open: no stage moves those hold buffers after the
             register, and the sums stayed RVT.                      split, and the loop report is not a gate.
31  high     The ingress margin of 78 ps leaves out the ECO's trim,  Section 12.4 counts the trim's allowance (about
             which stops at 23 ps of hold at FF, about 57 ps at SS.  20 ps left) and gives the reached figures.
                                                                     Release 1.3 keeps release 1.1's trim. Release 1.4
                                                                     trims after the ECO's hold repair and through
                                                                     inverters and hold cells (row 51).
32  high     The grade's layout missed the 30 ps spread at SS        The tree sizing keeps the trunk's sizes and the grade
             (34.0 ps, run grade_second), and section 12 did not     sets named sizes first (section 12.2, item 3). Run
             say so.                                                 grade_third: 29.3 and 25.1 ps, insertion delay
                                                                     325.1 ps, ``make check-clocks`` passes.
33  medium   The SRAM write budget took the lead over the mean of    Section 12.2, item 5, and 12.3 give the lead over the
             all registers; a write path loses the lead over its     launching register of the worst write path (71 ps
             own launching register (about 39 ps more).              before reconvergence) and the routed SRAM slacks as
                                                                     estimates.
34  medium   Figures cited from runs without a record: run           Records *Grade at 800 ps, Second Attempt* and
             grade_second, the make-up of the table in 12.1, and     *Release 1.2's Layout Timed at 800 ps* (with the full
             the rebuild of the earlier releases.                    paths of ``make paths-release-1.2``), rows in
                                                                     runs/runs.csv, and the rebuild's record in the
                                                                     README.
35  medium   The ECO's port slacks take the mean-arrival reference   Corrected by row 50: the cause given here was
             when the constraints are read, before the tree sizing   wrong. The ECO read the constraints before any wire
             and its routing moved the mean by 12.6 ps.              was loaded, and the router's extraction reads the
                                                                     tree faster than the sign-off's, which made the
                                                                     flow 9.6 ps kind on ``s_axis_tlast`` (run
                                                                     port_timing). Release 1.3 keeps its ECO; release
                                                                     1.4's reads them again on the sign-off's
                                                                     extraction.
36  low      "Hold buffers stay RVT" is not kept by the flow, and    Section 12.5 drops the claim and quotes the routed
             the SLVT share quoted was placement's.                  share.
37  low      The power at the top (eight channels, the repair        Section 12.6 adds both, as estimates, and names the
             stretch) was not given, and the drops named no rail.    rails.
38  low      "Byte for byte as signed off" did not hold for the      Section 12.7 says the GDS now carries no dates, and
             GDS, whose headers carried dates.                       the README names the rebuild and its comparison.
39  low      Wording of section 12.2 on the order of the fixes and   Reworded.
             on the worst endpoints after placement.
=== ======== ======================================================= =====================================================

9. Release 1.4 Review
=====================

Section 13 of the design specification, with the first build of release
1.4 (run tapeout_first), was reviewed against the requirements and the
grade's locked limits by working the cases below through it. Rows 50 to 52
are the review findings on release 1.3 that release 1.4 answers. Each
finding is listed with its fix and the run or check that covers it, or as
open.

=== ======== ======================================================= =====================================================
#   Severity Case and finding                                        Fix, covering test or run
=== ======== ======================================================= =====================================================
40  high     Scan shift: the spare SDFH flops were in no chain, and  The spare scan flops are added before the stitching
             the scan shift check requires every scan flop on one    and join the chains (16 of 892 and 893 flops), with
             (14,272 against 14,176).                                SE on the scan enable. ``make scan-shift`` passes
                                                                     on release 1.4 (1,544 bits, run tapeout_second).
                                                                     The tester patterns are generated anew.
41  high     Reach: a control cell lay up to 108 um (ingress) and    Groups placed to cover each unit, 68 in all, more
             103 um (egress) from a spare of some kind, against the  over the ingress and egress. Bound 45 um, checked by
             25 um of the plan.                                      ``make spare-report`` in CI and after the sign-off,
                                                                     with its bad case. Run tapeout_second: 44.7 um at
                                                                     the worst (egress). Open: 45 um is what 68 groups
                                                                     reach over units that span the die.
42  medium   A 20-gate window fix (a 4-bit counter with a compare    Four XOR and XNOR per group and 14 window groups.
             and an enable, 8 XOR or XNOR) found fewer than 8 XOR    ``make spare-report`` counts the spares within the
             or XNOR within 25 um for 27% of the window's cells.     45 um bound of every window cell and requires 8 XOR
                                                                     or XNOR, 4 flops and 20 logic gates, with a bad case;
                                                                     release 1.4 (run signoff_tapeout_first's layout) has
                                                                     at least 20, 12 and 100. At the planned 25 um it
                                                                     stays open.
43  high     The clock targets were missed after the ECO: mean       The tree came out one level deeper (record
             insertion 372.2 ps, spread 34.3 ps at SS.               *Release 1.4, First Attempt*). Flops only in the
                                                                     control groups, cover placement, a second sizing
                                                                     pass on the routed tree and named sizes (records of
                                                                     the second and third attempts); ``make
                                                                     check-clocks``.
44  medium   Nothing checked how the spares are wired: in one        ``scripts/spare_report.py`` checks each spare flop's
             database every spare clock pin was open, and two leaf   clock pin on its unit's tree, SE, SI, the ties and
             buffers drove only a store group's three flops.         their fanout, with a bad case of an open clock pin.
                                                                     The datapath groups hold no flops.
45  medium   Decap left four bank channels 9 to 12% free, and the    Decap is kept out of the bank strip and is not locked
             ECO's legalization moved a resized tree buffer by       in the ECO's legalization. Run tapeout_second:
             3.9 um.                                                 47.1 pF in 22,330 cells outside the strip.
46  medium   The ingress budget used the Liberty ratio 2.3 where     Section 13.4 uses 2.5 and says the budget is no
             section 12.4 used 2.5, and the same budget foretold     proof. The goal of +10 ps at SS is checked by the
             20 ps for release 1.3, which signed off at +0.95 ps.    sign-off (goals).
47  low      Budgets bound to SS setup and FF hold read kind at FF   The ECO also reports FF setup and SS hold with the
             setup and SS hold, which the flow never reported.       budgets bound to them (``setup_wns_fast_ps``,
                                                                     ``hold_wns_slow_ps`` in its report).
48  medium   HB1xp67 was open to every repair: 299 port buffers and  HB1xp67 is opened only around the hold repairs
             598 rebuffers were HB1xp67 at placement.                (setting ``hold_cells``).
49  medium   Figures without a run: the tables of 13.4, the decap    Records *Port Timing of Release 1.3* and *Release
             capacitance, the power and leakage of 13.3, and three   1.4, First Attempt*; 13.4 gives +10.54 ps as the
             readings of one path (+10.2, +10.54, +10.16 ps).        session's reading and +10.2 ps as the ECO's.
                                                                     13.3 gives the figures of run
                                                                     signoff_tapeout_first beside its estimates.
50  high     Release 1.3: the flow read ``s_axis_tlast`` at          The ECO routes the sized tree, times OpenROAD's
             +10.2 ps, the sign-off at +0.95 ps, and row 35 gave a   extraction, reads the constraints again and binds
             cause that points the other way.                        the port budgets per corner. On release 1.3's layout
                                                                     each port group comes within 2 ps of the sign-off
                                                                     (run port_timing). On release 1.4 ``make
                                                                     port-groups``, with its bad case, holds every
                                                                     group within 2 ps: 0.95 ps at most on run
                                                                     signoff_tapeout_first.
51  high     Release 1.3: the ingress window gave most of its 78 ps  HB1xp67 for hold only (section 13.4 compares the
             to hold padding; the trim stopped at 23 ps and the ECO  cells), the trim after the ECO's hold repair and
             repair put back 75 of its 143 buffers; the dont-use     through inverters and hold cells, stopping at 24 ps.
             list kept the hold cells out.                           Goal of +10 ps setup at SS in release 1.4's
                                                                     configuration, met in run signoff_tapeout_first
                                                                     (+23.5 ps; ingress +24.4 ps).
52  low      Release 1.3: the README had grown to 19,000             The README holds the design, the newest picture,
             characters, with release 1.1's picture.                 the targets by release, the open items and the
                                                                     documents; the narratives are in the release
                                                                     notes.
53  low      INVx2 is not the smallest size the flow uses; spare     Section 13.1 reworded; names now end in
             names such as ``nand21`` read ambiguously; a fix with   ``_<kind>_<index>``; the reset flop's use is
             the reset flop adds a non-scan flop and a reset that    described. The tie fanout against the sign-off's
             is not synchronized; the tie fanout and equivalence     electrical check is the sign-off's to judge, and
             with the spares in were unverified.                     ``make equiv`` passes on release 1.4 with the
                                                                     spares in (run tapeout_second).
=== ======== ======================================================= =====================================================

10. Findings on Release 1.4's RTL and Constraints
=================================================

The three findings below were found on the RTL and constraints of release
1.4 after its sign-off (commit 03d2fb1). Each changed what is laid out, so
they were mended together and release 1.4 was laid out once more (run
signoff_tapeout_third). Each is listed with the test or run that covers it.

=== ======== ======================================================= =====================================================
#   Severity Case and finding                                        Fix, covering test or run
=== ======== ======================================================= =====================================================
54  high     A systematic stream whose window start moves with it    A slide retires the released columns from B in one
             stalls the ingress: W at each packet's own source gave  cycle and frees their slots in the background
             71 cycles a packet, blocks of k with W at the block     (spec sections 4.6 and 5). ``make ingress-rate`` and
             start 2k stall cycles at each boundary, jumps of k      ``ingress-rate-1.2`` give 69 cycles a packet with no
             over released columns about 2k - 5.                     stall in every stream, ``make ingress-rate-fails``
                                                                     fails on the old window control.
55  high     A core reset shorter than a few ring cycles across a    The core reset sets a reset synchronizer on ring_clk
             ring write: answered 01 while the write took effect     at once, and the core side takes a request only after
             after the reset, or answered 00 and made twice.         seeing it low after reset (spec section 10.8). ``make
                                                                     register-reset`` and ``register-reset-1.2`` pass
                                                                     44,440 trials with no mismatch, ``make
                                                                     register-reset-fails`` fails on the old crossing.
56  medium   ``scan_en`` was timed in no mode: the shift constraints The shift constraints hold no case on ``scan_en``, so
             held it at 1 and the functional ones at 0.              its 4.5 ns budget binds the paths to the scan enables
                                                                     and clock gates. The sign-off's slack check in mode
                                                                     shift (run signoff_tapeout_third).
=== ======== ======================================================= =====================================================
