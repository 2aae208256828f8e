Whole run of HEAD with the landing cluster inflation (84d702e)
==============================================================

``make signoff`` of 2d38e79 from a clean checkout failed in its ``gds`` step on two
machines, after 23,832 s, and every step that reads the layout failed after it on the
missing files. This machine had been replaced and its build folder was empty. We ran
``make gds NUM_CORES=8`` (the first step of ``make signoff``) in the checkout from 03:11 (UTC), at 2d38e79, with the RTL of
df32034 (all three mends), and committed 84d702e while the detailed route ran. 84d702e
changes ``flow/eco_route.tcl`` and ``scripts/signoff.sh`` only, and the route stages of
the ECOs had not started, so every stage below ran with 84d702e's files. Beside it ran a
CI dry run of 84d702e (nice 19, during the global route and the first rounds of the detailed route) and short read-only sessions on
the stage databases.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis
     - 8
     - 186
     - 110,323 cells
   * - Floorplan, taps, grid, scan replacement
     - 8
     - 137
     - core 321.95 x 160.92 um (the frozen outline)
   * - Global placement, two placements
     - 8
     - 945
     - densest 15 um window 12.04 nets with a pin per um2 after the first placement,
       9.84 after the second; 12,150 landing cells on 65 stand-in masters (1,477.5 um2
       added)
   * - Scan stitching, resizing, detailed placement
     - 8
     - 226
     - 115,359 cells, 55.7%, setup at SS -75.3 ps; densest window 9.83 (a read-only
       session running the stage's own count on the placed database)
   * - Clock tree
     - 8
     - 660
     - setup -143.0 ps before repair and 0.0 after, hold 0.0 (2,266 hold cells)
   * - Global route, session 1
     - 8
     - 1,071
     - overflow 12 (M2 2, M4 6, M6 4), no trunk net without its rule; setup -206.6 ps,
       hold -38.3 ps at 777 endpoints (estimated)
   * - Global route repair
     - 8
     - 363
     - 999 design and 35 setup cells; setup 0.0, hold -14.3 ps at 765 endpoints
       (estimated)
   * - Detailed route
     - 12
     - 5,633
     - 0 violations after 14 rounds; extracted setup at SS -67.7 ps (TNS -3,739.1 ps),
       hold at FF -20.2 ps at 1,090 endpoints
   * - Slew ECO, on that extraction
     - 12
     - 531
     - 0 clock pins over 55 ps at TT, 550 signal pins over 300 ps before; 167
       repeaters, 16 driver copies, 379 nets changed; 150 signal pins over 300 ps after,
       on global routes
   * - Slew ECO's route
     - 12
     - 4,817
     - 4 route sessions, three of them stopped by DRT-1231; 0 violations; 120,502 cells,
       57.5%, SLVT 1.4%; extracted setup at SS -603.9 ps (TNS -37,616.4 ps), setup at FF
       -175.7 ps, hold at FF -20.0 ps at 1,074 endpoints
   * - Timing ECO
     - 12
     - about 130 (failed)
     - design repair: 83 buffers and 4 resized cells for 135 slew and capacitance
       misses; setup repair stopped at once with GRT-0703, and ``make gds`` failed

The detailed route went 94,884, 28,084, 25,721, 3,079, 875, 324, 121, 81, 64, 44, 14, 12,
12 and 0 in 14 rounds. The run of 8429845 (the same RTL without the inflation) had
1,870 after its eighth round and stalled at 155 after 21, and the placement with the
density caps of 628dd2b stalled at 216. The landing logic no longer holds a window over
10.8 nets per um2, and no spot held the route.

The slew ECO found no clock pin over its target, where the run of 8429845 split two leaf
nets with two sink groups: the tree stage's leaf clusters of at most 20 um (99cf3a5) ran
in a whole run here for the first time.

The slew route
--------------

The route of the slew ECO's 379 nets stopped three times on a pin without access point
(DRT-1231): the scan enable pins of ``u_slot_state.g_quarter[1].woken[1][56]`` and
``g_quarter[0].requester[0][55]``, and the scan input of ``g_quarter[2].landed[0][49]``,
each in round 0 to 2 of its session. None of the three is on a net that the ECO changed;
the first stands 2.6 um from one of its repeaters, the other two have none within 3 um.
The stage took up the wiring of each instance in turn, and its fourth session went
13,549, 1,014, 504 and on to 0 violations. Each stopped session cost 10 to 12 minutes.

Setup after the slew route
--------------------------

Setup at SS went from -67.7 ps on the detailed route to -603.9 ps, and at FF from met to
-175.7 ps. The worst path runs from ``u_bank_sched.channel_data1[21]`` to the write data
of the banks, through ``_117083_`` (INVx4, at x 153.7 um), whose net ``_065071_`` had
three loads: two at x 71 um and ``place61619`` at x 175.9 um. The ECO put a repeater
(``_065071__repeater``, BUFx6f) halfway to the farthest load, at x 112.4 um, and moved all
three loads behind it, so the path to ``place61619`` ran 41 um west and 63 um back east:
493 ps on the repeater and 580 ps on ``place61619`` at SS, with about 70 fF on each half.
860b3b9 gives a repeater only the farthest pin and the pins nearer to it than to the
driver. A run of the mended stage on the same detailed route database, in a scratch
folder, kept ``place61619`` on its driver, with 167 repeaters and 16 driver copies as
before and 170 signal pins over 300 ps on global routes after it (150 before the mend).
That stage has not been through a route.

The timing ECO stops
--------------------

The timing ECO reads the slew route's database, starts the incremental global route,
estimates from placement and repairs. Design repair ran; setup repair stopped at its
first move with ``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position``, at 07:21, 4.2 hours after the start, and ``make gds`` failed. This is
the first time the timing ECO has read the database of a slew route: the run of 8429845
was stopped in that route. The global routes that the incremental route reads back from
the routed database miss a pin on 46 nets (EST-0026, counted with an estimate from
global routes in a scratch session). The message names no net, so which net the repair
was changing is not known; a repair that takes a pin off a net whose global route does
not reach that pin would meet it. The issue's log tail names only the failed ``gds`` step after 23,832 s, so whether
its runs stopped at this stage is not known; it is the first stage after the detailed
route that stops a run of this flow here.

The mend for the stop: the timing ECO now routes globally again, before any repair, each
net whose read-back global route misses a pin. An estimate from the global routes names
them in the stage's log (EST-0026), and a pin taken off each net and put back marks it
for the incremental route. A trial of that step in a scratch session on the slew
route's database (10 threads, otherwise the stage's script of 84d702e) found the 46
nets, and the stage then ran to its end in about 10 minutes: 83 design repair cells,
28 setup cells (the setup repair ended with no failing endpoint; its table's WNS read
20.1 ps with its margin of 20 ps), 1,038 hold cells, 128 resized, 2,684 nets changed. The flow's stage carries the step from
13ff527, and that stage, run the same way at 4 threads, gave the same counts.

The ECO route of the trial's database (``flow/eco_route.tcl`` of 84d702e in a scratch
folder, 10 threads, not the flow's 12) routed the 2,736 nets without wiring in one
session with no stop: 14,957, 2,254, 1,464, 254, 87, 59, 35, 31, 28, 28, 20, 15, 15 and 0
violations in 14 rounds (41 minutes). On its extraction hold at FF was met (0 endpoints)
and setup read -550.7 ps at SS (TNS -21,925.2 ps) and -165.2 ps at FF, on the same path
through ``_065071__repeater`` and ``place61619``, which the repair had only swapped to
SLVT. 121,651 cells, 57.7%, SLVT 1.5%. The threshold swap, the final stage and the GDS
did not run on it. The slew ECO of 860b3b9 keeps ``place61619`` on its driver, so the
next whole run will show whether setup then closes.

Placement picture
-----------------

``runs/place_84d702e.png`` (``make place_image`` on this run's placed database): SRAM
macros in blue, flops in orange, buffers in green, clock gates in violet, other cells in
grey. The eight banks stand in the north two thirds and the three table macros in the
south band; the 512 write data registers stand in columns south of the two western
table macros (x 135 to 191 um, y 14 to 36 um).
