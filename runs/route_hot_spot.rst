Detailed route hot spot, route stops and leaf clusters
======================================================

The whole run of df32034's RTL (``runs/whole_run_8429845.rst``) was taken up again at
e134e8e on the same build folder, from the slew ECO's route. This record covers that
route, and the trials that followed on the same netlist: padding of pin-dense masters
through the detailed route's first rounds, leaf clusters of at most 20 um in the tree
stage, and a second global placement with a density cap over the pin-dense spot. Times
are UTC of 25 December. No sign-off ran.

Slew ECO route
--------------

``make signoff`` at e134e8e kept every stage through the slew ECO by their content stamps
and started the slew ECO's route (``flow/eco_route.tcl``, 12 threads) at 23:50. Four
route sessions of the 366 changed nets stopped with DRT-1231, each on the scan enable pin
of an SDFHx1 register whose nets the slew ECO had not changed:

.. code-block:: text

   u_slot_state.g_quarter\[2\].landed\[0\]\[41\]$_SDFF_PP0_/SE   (139.4, 154.4 um)
   u_wakeup.ring_data_q\[3\]\[156\]$_DFFE_PP_/SE                 (266.1, 25.1 um)
   u_ingress1.entry_data\[6\]\[1\]$_DFFE_PP_/SE                   (71.6, 23.5 um)
   u_slot_state.g_quarter\[3\].requester\[1\]\[102\]$_DFFE_PP_/SE (103.7, 63.5 um)

Each later session took up the wiring of the instances before it; the fourth stopped in
its third round, and the stage then started a full route of every net (session 5). A full
route of this netlist took 4.2 hours in the run before, so we stopped it at 00:48 and did
not finish the run.

What we read about the stops:

- None of the four registers touches a changed net or a moved cell, and their neighbours
  and the fill cells around them are the same in the detailed route's database and in the
  slew ECO's (same masters, places and orientations).
- Each SE pin had one preferred access point stored in the slew ECO's database. A
  ``pin_access`` session on that database (3 threads, 13 minutes) found access points for
  every one of the 428,233 standard cell pins (``#stdCellPinNoAp = 0``), and the four pins
  kept the same points. So the pins do have access points when the whole design is read.
- In the router's source, DRT-1231 comes from a routing window that takes a pin in while
  none of that pin's access points lies inside the window. We did not trace which windows
  did so here.

The stage had gone to a full route after a fourth stop. A stop costs one route session
(10 to 25 minutes here), and a full route of this netlist over an hour (4.2 hours with the
hot spot below), so ba9a69c allows six stops and twelve sessions. That change has not been
through a route.

Padding of pin-dense masters through the detailed route
-------------------------------------------------------

The placement trial of ``runs/whole_run_8429845.rst`` pads masters with four or more
signal pins and seven or more in ten sites by one site on each side at every legalisation
(4,786 cells). Its global route had been judged only at global route. Its database went
on to the detailed route with e134e8e's flow (12 threads, 00:49 to 02:08, stopped by hand
in the ninth round). The violation counts after each round, against the run of 8429845
on the same netlist without padding:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 8429845
     - 110,438
     - 41,326
     - 39,420
     - 10,116
     - 5,747
     - 3,334
     - 2,215
     - 1,870
   * - with padding
     - 114,863
     - 45,744
     - 43,303
     - 13,031
     - 8,035
     - 5,465
     - 4,082
     - 3,165

In the router's report after the fifth round, 1,296 violations lay in the hot spot's box
(x 130 to 150 um, y 130 to 150 um), against 918 without padding, and the densest
20 um window held 1,442 (x 120 to 140 um, y 130 to 150 um). The padding makes the spot
worse, and it stays out of the flow.

What the spot holds
-------------------

The run of 8429845 ended its detailed route with 155 violations, all at the spot: 84
Lef58EolKeepOut, 23 Lef58SpacingEndOfLine, 22 metal spacing, 21 shorts and 5 cut spacing,
most on M2, many between the nets of the placement buffers that carry the one-hot landing
selects to the slot state's landing decode. Signal pins per um2 on the placed database,
in 5 um bins: 13.3 over the core, up to 23.0 in the spot, and up to 22.2 in single bins
elsewhere that routed. Averaged over 15 um windows, the spot's nine windows read 19.3 to
21.3 pins per um2 and no window elsewhere over 19.0.

Leaf clusters of at most 20 um
------------------------------

On the padding trial's global routes, hold at FF was -119.4 ps at 106 endpoints after the
repair, and the worst path is a scan shift into ``u_slot_state.g_quarter[3].woken[0][6]``,
whose clock arrives 150 ps late. Its leaf buffer ``clkbuf_leaf_15`` of the third quarter's
gate drives 16 sinks in two groups, 7 at x 128 to 132 um, y 53 to 56 um and 9 at x 161 to
164 um, y 42 to 48 um, and stands at (155.7, 49.3) um: the tree builder gave the gate's
last leaf the sinks that were left over, within its cluster diameter of 40 um. On global
routes its input slew is 236 ps and its sinks' 181 ps at FF.

The same placement, with the tree stage's cluster diameter at 20 um (4 threads, tree stage
and global route again):

.. list-table::
   :header-rows: 1

   * - On global routes after the repair
     - Diameter 40 um
     - Diameter 20 um
   * - Tree cells added
     - 1,549
     - 1,570
   * - Overflow
     - 42
     - 55
   * - Hold at FF (endpoints)
     - -119.4 ps (106)
     - -14.1 ps (41)
   * - Setup at SS
     - 0.0
     - 0.0
   * - Clock pins over 55 ps / 60 ps at TT
     - 18 / 16, worst 180.0 ps
     - 0 / 0, worst 47.6 ps

The clock slews were read at TT alone on global routes, since the flow's stages load SS
and FF. 99cf3a5 puts the 20 um diameter into the flow. Sign-off judges clock slew at TT
on the extraction, which this trial did not reach.

Density cap over the spot
-------------------------

A trial (12 threads, from 02:24) ran global placement, found the 15 um windows over
19.2 pins per um2, and ran the placement again with a partial placement blockage over
their box, capped at the box's cell area scaled by the limit over its densest window.
The first placement gave one spot, x 120 to 145 um, y 130 to 155 um, 19.3 pins per um2
with its densest window at 21.1, and a cap of 47%. After the second placement the spot
had moved east, to x 145 to 170 um, y 140 to 160 um, with its densest window at 20.4: the
landing decode packs as tightly next to the cap as under it.

After legalisation the densest 15 um window read 20.2 pins per um2 (x 150 to 165 um,
y 140 to 155 um) and the densest 5 um bin 20.9, against 21.3 and 23.0 in the run of
8429845, and 57 bins read over 18 against 111. The trial went on with 99cf3a5's tree
stage (leaf clusters of at most 20 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run of 8429845
     - Density cap trial
   * - Detailed placement: cells, utilisation, setup at SS
     - 114,354, 55.5%, -147.4 ps
     - 114,980, 55.6%, -113.2 ps
   * - Tree stage: cells added by the tree, by hold repair
     - 1,549, 2,185
     - 1,681, 2,395
   * - Global route: overflow
     - 49
     - 38
   * - Global route repair: design and setup cells
     - 1,084 and 33
     - 1,015 and 12
   * - On global routes after the repair: setup at SS, hold at FF
     - 0.0 ps, -46.1 ps at 41 endpoints
     - -4.7 ps, -13.0 ps at 38 endpoints

The global placement ran with its comment on the caps worded otherwise than the script
now is; we kept its database, since only that comment line differs.

The detailed route (12 threads, from 03:13) went on from that database; rounds 6 to 10
ran beside a CI dry run at nice 19. Violations after each round and each round's time
(minutes), against the run of 8429845:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 8429845
     - 110,438
     - 41,326
     - 39,420
     - 10,116
     - 5,747
     - 3,334
     - 2,215
     - 1,870
     - 1,488
     - 1,007
     - 621
     - 408
   * - Density cap trial
     - 100,868
     - 33,442
     - 31,587
     - 6,186
     - 2,789
     - 1,676
     - 1,145
     - 970
     - 709
     - 649
     - 427
     - 359
   * - 8429845, time
     - 14:05
     - 13:45
     - 12:00
     - 8:32
     - 5:21
     - 3:50
     - 2:44
     - 2:19
     - 3:10
     - 4:33
     - 5:11
     - 8:41
   * - Trial, time
     - 16:41
     - 17:19
     - 14:14
     - 8:35
     - 4:10
     - 2:17
     - 2:05
     - 2:06
     - 2:48
     - 5:18
     - 6:38
     - 7:54

After round 5 the densest 20 um window held 679 violations (x 140 to 160 um, y 140 to
160 um), against 918 at the old spot without the cap, and 752 lay in the new spot's box
(x 145 to 170 um, y 135 to 160 um). After round 10 the densest window held 244 of the
427; of all 427, 200 were end-of-line keep-outs and 91 shorts. From round 9 on, each
round took longer while the count fell slowly, as in the run of 8429845, whose rounds
from 12 on took 7 to 34 minutes, mostly on one thread. The spot is weaker, not gone. The
route was in its thirteenth round when it was stopped at the end of the session, so its
end count and time are not known. 628dd2b puts the cap into the flow; its figures are
those of this trial, whose inputs are that commit's files but for the comment line
above.
