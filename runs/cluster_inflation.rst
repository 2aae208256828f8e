Inflating the landing cluster's own cells in global placement
=============================================================

The detailed route of HEAD's RTL stalls on one spot of the slot state's landing logic,
where the densest 15 um window holds 11.8 to 12.7 nets with a pin per um2, and every cap
on a region so far has moved that logic rather than spread it
(``runs/landing_reads.rst``). The cluster sits at 46 to 52% cell area, under the
placement density of 62%, so the placer's density term does not act on it. What it
needs is more room per cell that goes with the cells themselves.

The installed global placer ignores padding on single instances, but it takes each
instance's size from its master. The trial gives the chosen cells stand-in masters of
the same name, twice as wide, with their pins at the middle, from a LEF library written
at run time into the build folder and read beside the kit's (``read_lef -library``).
Because the names are the same, the timing engine finds each stand-in's Liberty cell,
so the second placement stays timing-driven. After it, every cell on a stand-in takes
its own master back, the stand-in library is no longer used, and legalisation follows as
before.

Trial
-----

HEAD's RTL (df32034) and flow (07032d9) in a scratch build folder, 4 to 6 threads. The
flow's first global placement (as in the run of 8429845) gave the densest window
12.04 nets per um2 at x 132.5 um, y 142.5 um, and 14 windows over 10.8. Two
selections of cells were inflated by 2.0 for a second, full global placement from
that database:

- A: every cell whose middle lies in a window over 10.8 or within 5 um of one (9,885
  cells, 62 masters, 1,229.3 um2 added).
- B: the cells of A, and every cell with three or more signal pins in the combinational
  fan-out of the 48 landing select registers (``u_bank_sched.land_group*`` and
  ``land_offset*``; 6,373 cells in that cone, 5,739 of them with three pins or more),
  12,150 cells in all, 65 masters, 1,477.5 um2 added.

In A the densest window after detailed placement (11.00 at x 122.5 um, y 107.5 um) held
951 cells, none of them inflated, but 371 of them in the landing cone: part of the
landing logic lay outside the windows of the first placement and was packed tighter
beside the inflated part. B takes the landing logic by its connections instead.

.. list-table:: Densest 15 um window, nets with a pin per um2
   :header-rows: 1

   * - Point
     - First placement
     - A
     - B
   * - After the second global placement
     - 12.04
     - 10.31
     - 10.06
   * - After resizing and detailed placement
     - (cap flow: 11.79)
     - 11.00
     - 9.98

.. list-table:: B against the density cap placement of 628dd2b on the same RTL
   :header-rows: 1

   * - Point
     - Density cap (628dd2b)
     - B
   * - Detailed placement: cells, setup at SS
     - 114,980, -113.2 ps
     - 114,565, -54.5 ps
   * - Global route overflow
     - 38
     - 34
   * - Global route repair: setup at SS, hold at FF
     - -4.7 ps, -13.0 ps at 38 endpoints
     - 0.0 (-127.8 before; 400 design and 39 setup cells), -11.5 ps at 20 endpoints

On the three earlier placements, windows at 10.9 or fewer nets per um2 routed and the
windows at 11.8 to 12.7 stalled the detailed route, so B is the first placement of this
RTL with every window on the side that routed. Whether its detailed route converges is
the test that decides.

Detailed route of B
-------------------

B's database still held the stand-in library (65 masters with the names of the kit's
cells, no instance on them), since the trial's script did not remove it. Its detailed
route (the flow's stage, 12 threads, alone on the machine; an earlier start at 10 threads
beside another route gave the same count after round 0) went:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
   * - B, stand-in library in the database
     - 134,463
     - 79,512
   * - B, library removed (``odb::dbLib_destroy`` on the same database)
     - 96,410
     - 26,852
   * - Density cap placement (628dd2b)
     - 100,868
     - 33,442
   * - Run of 8429845, no cap
     - 110,438
     - 41,326

With the library in the database the route was worse than on both earlier placements,
and we stopped it in round 2, since the router may take a master by its name. The same
database with the library removed (the state that the flow's stage leaves) gave the
fewest violations after rounds 0 and 1 of the three placements. The route was stopped
in round 2 when the session ended, so its rounds 3 to 5, where the earlier routes showed
the spot, are still to run. The run of the flow's own stage (b0ed107) through its
detailed route is the next step.

The trial ran as scripts outside the flow: the first global placement of the flow's
stage, a session that inflates, places and restores from that stage's database, and a
session that sets the macros back to FIRM (the trial's own script had set every FIRM
instance to PLACED after the placement, macros among them). The stand-in library stays
in the database after the restore with no instance on it; the flow version removes it
(``odb::dbLib_destroy`` leaves a database that reads back with the kit's libraries
only).
