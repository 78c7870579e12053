======================================================================
Sign-off of Release 1.4, Second Run: the Whole Target at Exit Status 0
======================================================================

Run signoff_tapeout_second is ``make signoff-1.4 SIGNOFF_FLAGS=--record``
in a clean clone of commit 03d2fb1 beside the locked files, with an empty
build folder. Since run signoff_tapeout_first (commit 1db04fb), the
hold-buffer count takes the HB1xp67 hold cells as buffers and the port
group check joined the project's checks; the flow is unchanged. The
target ended with exit status 0 after 9,656 s::

    PASS  frozen       4 of 4 items passed, 1204 s
    PASS  slack        42 of 42 items passed, 4287 s
    PASS  mutants      2 of 2 items passed, 7245 s
    PASS  drc          3 of 3 items passed, 7276 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rlnc_decoder_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check after it passed, among them the hold-buffer count
(3,176 hold buffers: HB1xp67 3,063, BUFx4 93, BUFx2 20) and the port groups
(16 of 16 within 2 ps of the sign-off, 0.95 ps at most), each with its bad
case. The lines are in runs/signoff_tapeout_second.txt.

Its 16 figures equal those of run signoff_tapeout_first, and so does the
layout: the final DEF, netlist and GDS, the ECO database, the abstract and
both timing models of the two builds are equal byte for byte. The
before-and-after table against release 1.3 in runs/signoff_tapeout_first.rst
therefore holds for this run too. Releases 1.1 (to its ECO), 1.2 and 1.3,
built beside it, gave 139 files equal byte for byte to commit a9bca51's
clean build, as in the first run.

The spare report's reach count (commit 9349042) came after this commit. It
was run on this run's build: every window cell has at least 20 XOR or XNOR
spares, 12 spare flops and 100 spare logic gates within 45 um (required 8,
4 and 20), and its bad case fails as it must.
