Run time of the flow
====================

``make signoff`` from a clean checkout has to finish within about five hours on this
machine (15 cores), so that one session can run it. The stage times below are those
of the last whole build, the flow of 4a5a5f9 on this machine (logs of its stages),
and of this session's ECO repair and sign-off records.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Source
   * - Synthesis
     - 8
     - 262
     - flow of 4a5a5f9
   * - Floorplan, taps, grid, scan replacement
     - 8
     - 189
     - same
   * - Global placement and scan stitching
     - 8
     - 892
     - same
   * - Resizing and detailed placement
     - 8
     - 352
     - same
   * - Clock tree
     - 8
     - 1,154
     - same (826 to 900 s for the trunk by leaves at 4 threads)
   * - Global route, no repair
     - 8
     - 2,421
     - same
   * - Detailed route, 10 rounds
     - 12
     - 6,785
     - same
   * - ECO repair
     - 12
     - 3,069
     - run record "Timing ECO in two stages on the SLVT route"
   * - ECO route of every net
     - 12
     - about 6,800
     - not run on this route; the first pass's repair and full route took 11,519 s
   * - Final stage, GDS, views, clock report
     - 8
     - about 1,500
     - estimate, not timed as a whole
   * - Sign-off, whole
     - 8
     - about 5,000
     - first pass (run record "Sign-off after the timing ECO")

The stages up to the detailed route take about 3.3 hours. With the ECO repair and a
second full route the whole run is about 7.9 hours, well over the five that one
session allows.

The flow now repairs setup at global route, on parasitics fitted to the extraction
(minutes on the trunk by leaves), and its ECO stage leaves a database with no miss on
the extraction as it is, so that the route stage does not route it again. Hold stays
with the ECO, since its repair at global route had not ended after 83 minutes, so
the ECO will most likely run. It now routes the changed nets beside the kept wiring,
which on the route of 4a5a5f9 went from 43,792 to 1,232 violations in four rounds of
8 to 20 minutes, about as fast as a full route's rounds. A whole run is therefore
still about 7 to 8 hours, over the five that one session allows. None of this has
been measured on a whole run.

Stages of this flow measured so far
-----------------------------------

The trunk by leaves ran through the tree stage and global route on the placement of
987bb9c (runs at 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Note
   * - Global placement
     - 912
     -
   * - Scan stitching, resizing, detailed placement
     - 323
     -
   * - Clock tree
     - 864 and 921
     - third and fourth attempts, with the tree stage's hold repair on the chains
   * - Global route, to the end of the first route
     - about 1,500
     - pin access 7.5 minutes, routing 17.3 minutes
   * - Global route, repair
     - about 1,000
     - slew, capacitance and setup
   * - Global route, incremental route after repair
     - about 3,600, then GRT-0232
     - the default 50 rip-up rounds on the overflow; now bounded at 10

The tree stage's hold repair now takes the chains' hold (2,051 cells in the fourth
attempt), which the ECO of 4a5a5f9 had put on the routed database (3,823 cells in
3,069 s). Most of the global route stage is single-threaded, so a second run fits
beside it.

The flow of c65035f then ran to the ECO, in a checkout at 394160a with the same flow
scripts (logs of its stages):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Note
   * - Clock tree
     - 8
     - 950
     -
   * - Global route with repair and bounded incremental route
     - 8
     - 1,876
     - finished; no GRT-0232
   * - Detailed route, 13 rounds to 0 violations
     - 12
     - 5,824
     - 85 minutes in the router
   * - ECO repair
     - 12
     - 678
     - 427 cells added, 29 resized, 917 nets changed
   * - ECO route of the changed nets
     - 12
     - about 600, then DRT-1231
     - stopped in its first round; see ``runs/route_trunk_leaves.rst``

From synthesis to the ECO repair this is about 3.0 hours (synthesis and placement
times from the table above). The ECO route, the final stage and a whole sign-off are
not measured on this flow, so a whole run is still estimated at 5.5 to 6.5 hours.

The whole run of 11f3c2c, from an empty build folder on a new machine, took 11,939 s
(3.3 hours) from synthesis to the ECO repair, with detailed routing at 6,735 s beside
trials at 3 threads; its stage table is in ``runs/whole_run_11f3c2c.rst``. The split
global route stage of the flow at the head took 1,803 s and 529 s at 3 threads in its
trial (``runs/global_route_repair.rst``).

Release 1.0
-----------

The first whole ``make signoff`` from an empty build folder, of e26649a, took 19,628 s
(5.45 hours): 16,881 s to the GDS and 2,747 s for the sign-off lane, beside the views
and the own checks. The stage times are in the run record "Release 1.0". It is over the
five-hour aim by about 27 minutes; the detailed route (7,073 s, slowed by a trial at 8
threads during its pin access) and the ECO's route (3,050 s) are the two largest stages.
