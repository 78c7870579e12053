====================================
2:1 Die Margins and the Routing Grid
====================================

The 2:1 die was first made with equal west and east margins of 4.536 um
(84 sites). Three runs of the whole flow (RTL of commit 859dfe4, pins from the
written pin order, the clock tree from the middle of the south edge) went to
global routing; the table gives how many global-routing cell edges were over
their adjusted capacity, before and after the repair on global routes, and
the setup slack at SS after that repair, against the flow's gate for
detailed routing. Run route_eco, on the old 1.973:1 die, is given for
comparison.

=============================== ============== ============== ================ ==================
Run                             Edges over,    Edges over,    Setup at SS      Outcome
                                first route    after repair   after repair
=============================== ============== ============== ================ ==================
route_eco (old die)             3,005          2,776          within the gate  routed
margins 4.536 um, SRAM tree     5,148          3,669          -411.5 ps        stopped at the gate
of the large cells
margins 4.536 um, SRAM tree     6,158          4,825          -158.1 ps        stopped at the gate
of the small cells
west 4.320 um, east 4.752 um    4,114          3,814          -42.6 ps         routed: +34.3 ps
                                                                               after the ECO
=============================== ============== ============== ================ ==================

The failing paths all ran from the ingress write-data registers to the
write-data pins of the east banks, through buffers that the repair had put on
long global routes (a BUFx3 on one of them took 648 ps). The overflow lay
where it always had, over the bank strip between 50 and 250 um, but twice as
deep. The core's origin at 4.536 um is 94.5 pitches of M5 and M6 (0.048 um),
so the cells, the banks' pins and the M5 straps, which pdngen lays out from
the core, all sat half a track off the tracks, which count from the die's
origin. At 4.320 um the origin is on the 0.432 um grid that the sites
(0.054 um) and the M4 to M6 tracks share, and the east margin takes the
rest of the die's width, so the die stays 2:1. The south and north margins
(2.16 um) were on that grid throughout.

The first of the three runs also showed that with only the large clock cells
the SRAM clock tree could not be tapped for the 60 ps lead (it got -11 ps at
SS, so the SRAMs were clocked after the registers that write them), which
padded the write paths for hold. The SRAM tree keeps the smaller cells since
the second run.

The overflow is still higher than route_eco's, 3,814 edges against 2,776.
Its cause was not traced further: every edge kept free tracks, and detailed
routing ended with no violation.
