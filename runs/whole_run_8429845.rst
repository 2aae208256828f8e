Whole run of the HEAD RTL (df32034) with the flows of 8429845 and 3481c4c
=========================================================================

The machine had been replaced, and its build folder was empty. We started ``make signoff``
at 59a611e in a fresh clone at 18:12 (UTC), with the RTL of df32034, and changed the flow's
later stages while the detailed route ran:

- ac59b9c: a route that leaves violations keeps its database, and the next route session
  takes up the nets near the markers (2 um, then 6 um) before any full route.
- e647414 and 8429845: the slew ECO reads the detailed route's extraction, ahead of the
  timing ECO, and writes that extraction without the nets that it changed; the timing ECO
  estimates those from placement, and one route takes both ECOs' nets.

Make reads its rules once, so we stopped the make processes (not the router) while the
detailed route ran and started ``make signoff`` again at 8429845 once the route had
written its database. The content stamps of every stage up to the detailed route are the
same at 8429845, so the run stands for that commit. Beside it ran a CI dry run of 21cf339
(18:26 to 18:39, at nice 19) and, during the detailed route's last rounds, a placement
trial at 4 threads in a clone of its own.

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
     - 160
     - 110,323 cells
   * - Floorplan, taps, grid, scan replacement
     - 8
     - 111
     -
   * - Global placement
     - 8
     - 377
     -
   * - Scan stitching, resizing, detailed placement
     - 8
     - 192
     - 114,354 cells, 55.5%, setup at SS -147.4 ps
   * - Clock tree
     - 8
     - 506
     - setup -195.4 ps before repair and -7.8 ps after, hold 0.0 (2,185 hold cells)
   * - Global route, session 1
     - 8
     - 778
     - overflow 49 (M2 13, M3 1, M4 13, M5 4, M6 17, M7 1), setup -272.1 ps (estimated)
   * - Global route repair
     - 8
     - 296
     - 1,084 design and 33 setup cells; setup 0.0, hold -46.1 ps at 41 endpoints (estimated)
   * - Detailed route
     - 12
     - 15,074
     - 155 violations after 21 rounds; extracted setup at SS -56.8 ps (TNS -676.6 ps),
       hold at FF -58.7 ps at 61 endpoints
   * - Slew ECO, on that extraction
     - 12
     - about 300
     - 12 clock pins over 55 ps at TT (worst 161.8 ps) and 567 signal pins over 300 ps
       before; 2 leaf nets split, 154 repeaters, 19 driver copies, 366 nets changed, 191
       of them left out of the extraction

The detailed route went 110,438, 41,326, 39,420, 10,116, 5,747, 3,334, 2,215, 1,870, 1,488,
1,007, 621, 408, 342, 251, 230, 205, 176, 176, 163, 156 and 155 in 21 rounds. The first rounds
took 12 to 14 minutes each on 12 threads. From the twelfth round on, one worker held each
round for 7 to 34 minutes while the others idled (load average 1.0), because the markers
gathered in one place. The route took 4.2 hours, against 1.8 for 374733d. After 15 rounds, 174 of the 205 lay within x 130 to 150 um and y 130
to 150 um: M2 end-of-line keep-outs (93), shorts on M2 and M3, and M3 spacing, on the nets
of placement's buffers (``place37234``, a BUFx6f with 64 loads, and its neighbours) and of
``landed`` registers of the slot state. That 20 x 20 um box holds 3,768 cells, 396 of them
OA33x2, with 148 OR3x1, 125 AND4x1 and 70 AND5x1. The run of 374733d went from 93,114 to 1
in 20 rounds and 6,651 s, with its last violation at x 153.7 um, y 103.7 um.

Hold at global route
--------------------

The hold miss at global route (-46.1 ps, against -11.8 ps on 374733d) is not in the data
paths. It lies on scan paths into the far sinks of one leaf net:

.. code-block:: text

   16   31.04   12.09   37.82  237.48 ^ clkbuf_leaf_15_u_slot_state.g_quarter[3].u_gate.gated_clk/Y (BUFx16f_ASAP7_75t_SL)
               151.43   50.38  287.86 ^ u_slot_state.g_quarter[3].woken[0][6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer drives 16 sinks in two groups, and its far sinks see 151 ps of slew and
50 ps of wire at FF on the global routes, about 90 ps later than the launching register.
This is the same kind of net that failed the clock slew check at TT on 374733d. Split after
the timing ECO, as the flow of 21cf339 did, such a net would move its registers' clock by
tens of picoseconds after hold and setup were repaired for the old arrival, and no later
stage repairs hold. That is why the slew ECO now comes first (8429845).

Placement trial for the hot spot
--------------------------------

The box holds the landing logic of ``u_slot_state`` (the ``land_hit`` decode, the landed
and mask update and the 128-way reads of those bits): 396 of the block's 1,315 OA33x2,
125 of 1,128 AND4x1 and 70 of 463 AND5x1, fed by the one-hot ``land_group`` and
``land_offset`` registers of ``u_bank_sched`` behind placement buffers of 40 to 64 loads.
It is no area peak (55% cell area) and global route shows no overflow in or near it, but
it is a pin peak, 18.7 signal pins per um2 against 13.6 over the placeable area. Global
placement already inflates these masters to its cap of 1.2 each way, and legalisation
then sets them edge to edge (202 abutting pairs in the box), so their pins crowd the same
M2 access tracks.

A trial in a clone of its own (4 threads, synthesis to global route) gave every master
with four or more signal pins and seven or more pins in ten sites one site of padding on
each side, in ``load_stage``, so that every legalisation honours it (4,786 cells). It is
not in the flow:

.. list-table::
   :header-rows: 1

   * - Figure (setup at SS, hold at FF, ps)
     - Run of 8429845
     - Trial
   * - Setup after placement / after the tree's repair
     - -147.4 / -7.8
     - -147.2 / -12.7 (one endpoint)
   * - Global route overflow (M2, M3, M4, M5, M6, M7)
     - 49 (13, 1, 13, 4, 17, 1)
     - 42 (7, 1, 18, 1, 14, 1)
   * - Hold on global routes before repair
     - -46.1 at 47 endpoints
     - -119.4 at 113 endpoints
   * - Abutting pairs in the box with a padded master
     - 202
     - 0

The padding separates the pins but leaves the box's cells and pins where they were,
since global placement is unchanged. Its worse hold comes from another slot-state leaf
captured 150 ps late at FF near y 50 um, far from the box, whose cause was not found. No
detailed route ran on it, so whether it clears the markers is not known.

Slew ECO
--------

The slew ECO split the two leaf nets behind the clock pins over 55 ps at TT,
``clknet_leaf_15`` of the third quarter's gate (16 sinks, 9 stay and 7 go to the new leaf
buffer) and ``clknet_leaf_11`` of the second quarter's first gate copy (13 and 3). The
clock pins over 55 ps were all on those two nets. The signal pins over 300 ps were
mostly on the scan enable's tree to the clock gates (``u_wakeup.u_gate_copy4.u_icg/SE``
419.2 ps at the worst) and on placement and ECO buffers' nets. On global routes after the
stage, 47 clock pins read over 55 ps (75.2 ps at the worst, the second quarter's
``requester`` registers, on nets that the stage left alone) and 260 signal pins over
300 ps. The estimate on global routes is not the extraction, and those registers were
under 55 ps on the extraction, so only the route's extraction will tell.

Timing ECO
----------

The timing ECO read setup at SS -56.8 ps and hold -28.6 ps with the shift budgets, and no
slew or capacitance miss, on the extraction with the changed nets estimated. Hold had been
-58.7 ps on the detailed route's extraction, most of it on the far sinks of the split leaf
nets. Its design repair added 104 buffers on 118 nets, and its setup repair then stopped
in the first round:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 161 GRT-0703

The incremental global route reads the routing back from the database, and the slew
ECO's 366 nets had only the global routes of its own session. The net was not
identified. 3481c4c puts the slew ECO's route (5_2_2) back ahead of the timing ECO, as
e647414 had it, so that the timing ECO starts from a routed and extracted database, as it
did in every earlier run.

Slew ECO route and end of the run
---------------------------------

We started ``make signoff`` again at 3481c4c on the same build folder, which redid the
slew ECO with the script of that commit in 549 s, with the same figures (2 leaf nets
split, 154 repeaters, 19 driver copies, 366 nets changed). The next session took the
run up at e134e8e from the slew ECO's route, whose four route sessions stopped on pins
without access point before it went to a full route, and stopped the run there
(``runs/route_hot_spot.rst``). The timing ECO, the ECO route, the threshold swap, the
final stage, the GDS, the sign-off, the views and the project's own checks never ran on
this run, which has no verdict.
