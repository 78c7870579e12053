======================================
Releases 1.1 and 1.2 Rebuilt Unchanged
======================================

Releases 1.1 and 1.2 must come out of ``make`` exactly as before the
grade's changes. Two clean clones, each with an empty build folder, ran the
same targets at the pinned eight threads:

* commit 7e84448, the last commit before the grade: ``make eco-1.2``, then
  ``make FLOW=build/flow gds``;
* commit fe4ce7e, with the grade's build, constraints, settings and checks:
  ``make signoff-1g25`` (which runs ``make eco-1.2`` beside the grade's
  build), then ``make FLOW=build/flow gds``.

Every database, DEF, netlist, abstract, Liberty model, SPEF and SDC under
``build/flow`` and ``build/dependent`` was hashed in both (89 files: 12
databases, 5 DEF, 60 netlists, 1 abstract, 2 models, 3 SPEF, 3 SDC and
3 GDS).

============================== ========= ==========================================
Files                          Count     Result
============================== ========= ==========================================
databases, DEF, netlists,      86        equal byte for byte
views
GDS of release 1.1 and 1.2     3         equal byte for byte once the dates in the
(final, and release 1.2's                BGNLIB and BGNSTR records of commit
view copy)                               7e84448's files are set to zero
============================== ========= ==========================================

The GDS merge now writes no dates (commit 3993bcc), so its files repeat
byte for byte from build to build, and they equal the files of commit
7e84448 except in those date fields. Release 1.1's ECO database, the one
that release 1.2 starts from, has the SHA-256 sum
``c124e3246b27433f038e53e7f5ed98de023ce88fc0d903015963992fcb12500d`` in
both, and release 1.2's final database
``76e7390dcf565b66523ec76d54e4e8436bf1f4e43d5b4236b69603afcc76b499``.

A build of commit 0bc3840, after the first of the grade's changes to the
shared scripts, had given the same result.

After release 1.4's changes (spare, decap and ECO settings, no-ops for
releases 1.1 to 1.3), ``make signoff-1.4`` in a clean clone of commit
1db04fb with an empty build folder rebuilt release 1.1 to its ECO stage,
release 1.2 and release 1.3 with its views. All 139 files of those builds
that the clean build of commit a9bca51 also holds (databases, DEF,
netlists, abstract, Liberty, SPEF, SDC and GDS) are equal byte for byte.
Release 1.1's final DEF, netlist, database and GDS were not made by that
target and not compared.
