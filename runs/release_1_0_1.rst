Release 1.0.1: release 1.0 with the fence mend
===============================================

Release 1.0.1 is to be the release 1.0 tree (e26649a) with one RTL change, the fence
mend of ``srb_ingress``, laid out and signed off by that tree's own flow, constraints,
sign-off configuration and locked limits. The RTL at HEAD carries two more repairs (the
wakeup rate and the sustained rate), but no layout of it has yet passed its detailed
route (``runs/landing_reads.rst``), and the fence fault is the serious one: a read
accepted before a core reset could be written into a reallocated slot and delivered as
its data. So this release carries that mend alone, on the flow that closed release 1.0.
Neither of its two attempts below reached a GDS.

``eco/fence_reset/run.sh`` makes the tree: ``git archive`` of e26649a into
``build/fence_reset/tree``, then ``rtl.patch`` (the ``srb_ingress`` part of e0a3ff7),
``flow.patch`` (the outline frozen at RTL freeze, from 1f79176), ``bench.patch`` (the
core reset round of the ``fences`` run, from e16fb78) and an empty pending list, as the
release 1.0 records commit left it. ``make fence_reset_signoff`` runs the tree's own
``make signoff`` there. The first attempt was started by hand with the same steps
before the script was written, and its tree was the same file for file as the script's
(``diff -r``, build folder excluded); the second ran on the script's tree.

The first attempt
-----------------

The first attempt had no ``flow.patch``. The e26649a flow sizes the core from the
netlist's area at 50% utilisation, and synthesis of the mended RTL gave 92,365 cells and
12,353 um2, against 92,482 cells and 12,393 um2 for the release 1.0 RTL in the same flow
and tools (a check run that floorplanned the release 1.0 core of 322.00 x 160.92 um
again). The core came out 321.79 um wide, so the die, the macro places and the pin
positions moved from those of release 1.0, and the placement was a new one:

.. list-table::
   :header-rows: 1

   * - Point
     - First attempt (core 321.79 um wide)
     - Release 1.0
   * - Tree stage, setup at SS before and after its repair
     - -460.1 and -57.5 ps
     - -91.7 and 0.0 ps
   * - Global route, session 1
     - 3,210 s, overflow 8,645
     - 1,181 s, overflow 129
   * - Trunk nets without their rule after global route
     - ``core_clk_half_1_net``, ``core_clk_spine``
     - none
   * - Global route repair, setup at SS and hold at FF (estimated)
     - setup -459.2 before, -30.1 after (1,022 design and 333 setup cells); hold -173.0
       at 2,759 endpoints
     - setup -135.6 before, 0.0 after; hold -1.6 at 1 endpoint

Of the overflow, 1,684 lay within x 220 to 240 um, y 40 to 60 um, and most of the rest
along the header table's pin edge (x 220 to 260 um, y 0 to 100 um). The attempt was
stopped at the start of its detailed route. The block is placed eight times, so the
release must keep release 1.0's die and pins in any case. The tree now takes the frozen
outline, and the second attempt floorplans as release 1.0 did (core 322.00 x 160.92 um,
50.0%).

Bench
-----

The bench of e26649a has no test of a core reset with a fence request up, so the patch
adds the round of the ``fences`` run that HEAD's bench has. It runs twice, with an odd
and an even count of fences since the last core reset, and fails on the release 1.0 RTL:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 39 s
           fail run/test=fences,seed=12: BENCH FAIL, after: ERROR at 430.416 ns: alloc_ready high before the fence after a core reset completed

With the mend, ``make function`` of the tree passes (``run.sh function``): bench 17 of
17, lines 100%, branches 99.75%, mutants 30 of 30 and control mutants 20 of 20. The
``wake_stall`` and ``workload`` runs here are those of e26649a. HEAD's bench and
reference model, run on this RTL (``--only lock,design,bench``), pass 15 of 17 with the
``fences`` run among them, and fail the two runs whose repairs this release does not
carry:

.. code-block:: text

   fail run/test=workload,seed=1: BENCH FAIL, after: ERROR at 45068.403 ns: assignment A accepted 38224 sectors in 20000 ret_clk cycles (1.911 a cycle), under the 39960 of 1.998 a cycle
   fail run/test=wake_stall,seed=10: BENCH FAIL, after: ERROR at 1171.496 ns: 100 ready slots with wake_ready high need one wakeup in every core_clk cycle from the first transfer to the last, but took 261 cycles, the first without a transfer after transfer 3

The second attempt
------------------

The second attempt is the whole ``make signoff`` of the tree with ``flow.patch``, from
the first attempt's synthesis (same netlist, kept by its content stamp), at the flow's
own thread counts (8, and 12 for the detailed route and the ECO). Beside it ran, at
times, trial placements and a global route of HEAD's RTL on 3 to 6 threads, a detailed
route of one of them at 6 threads and nice 10 (stopped in its first round after about
55 minutes, to leave the memory to this run), and a CI dry run at nice 19.

.. list-table:: Setup at SS (core_clk) and hold at FF, ps
   :header-rows: 1

   * - Point
     - Second attempt
     - Release 1.0
   * - Tree stage, before and after its repair
     - -364.5 and -76.7 (worst path from ``wake_ready`` to ``u_wakeup.entry_data_q``)
     - -91.7 and 0.0
   * - Global route, before repair (estimated)
     - -222.0; overflow 332; ``core_clk_half_1_net`` without its rule
     - -135.6; overflow 129
   * - Global route, after repair (estimated)
     - 0.0 (409 design and 48 setup cells); hold -12.8 at 15 endpoints
     - 0.0; hold -1.6 at 1 endpoint

The detailed route went 68,916, 22,099, 19,348, 3,349, 1,383, 821, 638, 524, 448, 376,
330, 269, 218, 159 and 159 after rounds 0 to 14, against 58,814 to 0 in twelve rounds
for release 1.0. Round 14 took 15 minutes and removed none. The router's reports place
the rest at the header table's pin edge, where 259 of the global route's 332 overflow
lay (x 220 to 240 um, y 20 to 80 um):

.. list-table:: Detailed route violations by 20 um window
   :header-rows: 1

   * - After round
     - All
     - x 220 to 240 um, y 20 to 60 um
     - x 160 to 180 um, y 80 to 100 um
   * - 5
     - 821
     - 482
     - 145
   * - 10
     - 330
     - 278
     - 49

We stopped the route in its sixteenth round (1 hour 59 minutes), with no database,
because it no longer converged and the session had no time left for the ECO, its route
and the sign-off. The machine went to the detailed route of the HEAD trial
(``runs/cluster_inflation.rst``).

What is not done
----------------

No GDS, sign-off, views, clock report or own checks of the release 1.0.1 layout exist.
The fence mend is therefore in no signed-off layout, and release 1.0 stays the last one.
The release 1.0 placement had a strip along the header's pin edge that took its overflow
from 167 to 129, and its detailed route cleared there; this placement, of a netlist 117
cells smaller, overflowed 259 at that edge and stalled there. The next attempt needs
more room at that edge before it can route, and is judged at global route first.
