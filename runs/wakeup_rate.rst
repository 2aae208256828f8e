Wakeup rate and the re-read bus
===============================

Release 1.0 picked a slot to wake only while fewer than three wakeups were picked and not
yet transferred. A wakeup whose critical sector is read again from its bank takes eight
``core_clk`` cycles from its pick to its transfer (pick, table read, assembly, queue entry,
registered re-read request, grant, two cycles of bank read), so wakeups ran three in eight
cycles. The bench now holds this with two runs (``wake_stall`` for one wakeup a cycle from
100 ready slots, ``workload`` for the sectors per ``ret_clk`` cycle with each join
presented after the line's earlier tokens were woken).

We made two repairs before one passed at both RTL and placement.

First repair: eight in a shift queue
------------------------------------

Commit e0a3ff7 raised the limit to eight and made the output queue eight entries deep,
with every transfer moving each entry down by one, as before.

- The wakeup rate check passed, but the workload gave 1.75 sectors per ``ret_clk`` cycle
  over 20,000 cycles (seeds 1 to 4: 1.75 to 1.76). The bank read buses were busy in
  31,054 of 31,905 ``core_clk`` cycles of the window, with 13,565 re-reads and 17,489 fill
  beats, where 2.00 needs about 20,000 beats. A fill beat and a re-read shared the even and
  odd read buses, so they could not run in one cycle.
- At the floorplan, the core sized from 50% utilisation grew to 333.45 x 166.59 um, over
  the die area that the limits hold.
- At placement, ``wake_ready`` reached about 3,300 registers and gave the worst group:

.. code-block:: text

   core_clk wns_ps -141.0 tns_ps -132433.3
   failing endpoints by unit: worst ps, count, from -> to
       -141.0      4  u_bank_sched -> u_slot_state
       -121.0   1390  port wake_ready -> u_wakeup
       -102.9    900  u_bank_sched -> u_wakeup

That run was stopped after the tree stage, which ended at -31.8 ps.

Second repair: head, ring and a re-read bus
-------------------------------------------

Commit 1f79176 keeps eight wakeups in flight and changes three things.

- The port is driven by a head register, and the other seven entries wait in a ring that a
  transfer does not move. ``wake_ready`` reaches the head's 414 registers and the ring
  pointers. An entry that moves into the head takes the re-read data that arrives for it
  in the same cycle, and re-read requests and tags follow it.
- A re-read reads its bank onto a bus of its own (an 8:1 select in the wakeup stage), so
  it is granted beside a fill beat unless both want the same bank.
- The core stays at the 322.00 x 160.92 um frozen at RTL freeze, so the starting
  utilisation is 54.0% (14,427 um2 of cells, 13,532 um2 of macros).

.. list-table::
   :header-rows: 1

   * - Figure
     - 92ee350 (release 1.0 RTL)
     - e0a3ff7
     - 1f79176
   * - ``wake_stall``: 100 wakeups from ready slots
     - 261 cycles (fail)
     - 100 cycles
     - 100 cycles
   * - ``workload``, 5,000 ``ret_clk`` cycles, seed 1
     - 1.81
     - 1.76
     - 2.00
   * - ``workload``, 20,000 cycles, seed 1
     - 1.88
     - 1.74
     - 2.00
   * - Placement, core_clk WNS
     - (b00d565: -18.6 ps)
     - -141.0 ps
     - -101.3 ps
   * - ``wake_ready`` group at placement
     - (b00d565: -5.9 ps, 17)
     - -121.0 ps, 1,390
     - -42.2 ps, 57

The 1f79176 placement's worst group is the bypass register's load from the landing
registers (-101.3 ps at 195 endpoints), which the tree stage's repair took to met.

Four-state check and global routes
----------------------------------

The CI dry run of e16fb78 failed the four-state check on 1f79176: with the head empty and
no entry to take, the head loaded the assembly stage's fields, which are not reset, and
``wake_error`` and ``wake_token_valid`` were unknown at 243,000 ps. Commit 374733d loads
the head's fields only with an entry. The whole run of 1f79176 was stopped in its
detailed route for that reason, and a new one of 374733d started.

.. list-table:: Global route, 8 threads unless stated
   :header-rows: 1

   * - Run
     - Overflow
     - Trunk nets without their rule
     - Setup at SS before and after repair, estimated
   * - release 1.0 (e26649a)
     - 129
     - none
     - met after repair
   * - 1f79176
     - 899 (550 on M6)
     - ``core_clk_half_1_net``
     - -345.0 ps, then 0.0
   * - 374733d
     - 34
     - none
     - -307.6 ps, then 0.0
   * - trial: 374733d with the re-read select by side (7 threads)
     - 325
     - ``core_clk_riser_2_net``, ``core_clk_half_1_net``
     - not run

On 1f79176 the overflow sat over and beside banks 1 and 5 (x 200 to 240 um, y 80 to
160 um), with bank read data among the nets: the wakeup stage's data registers were
placed in the north of the centre column, so the east banks' data crossed the inner
banks on M6 to reach the re-read select. The trial selected each side's four banks
first, so that only 256 wires a side would cross, but at 7 threads its placement gave
325, and 374733d without it gave 34 at 8 threads. Placement varies more from one netlist
to the next than that change could show, so the trial was dropped. The thread counts of
the two runs differ, so this comparison is not exact.

The placement of 374733d is ``runs/place_374733d.png`` (made by ``flow/image.tcl`` and
``flow/image.py`` from its ``3_place.odb``): macros in blue, flops in orange, buffers in
green and other cells in grey. The logic fills the south band and the centre column up
to the north edge.

Whole run of 374733d
--------------------

A fresh clone of 374733d ran ``make signoff`` from an empty build folder from 04:34 (UTC)
at the flow's own thread counts, with the trial above and ``make function`` (3 jobs at
nice 19) beside it for part of the time. The run was stopped during the ECO's route, so
that a CI dry run of HEAD could have the cores, and it has no GDS and no sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 148
     -
   * - Floorplan, taps, grid, scan replacement
     - 151
     - core 322.00 x 160.92 um, starting utilisation 54.0%
   * - Global placement
     - 647
     -
   * - Scan stitching, resizing, detailed placement
     - 250
     - 114,026 cells, setup at SS -99.8 ps
   * - Clock tree
     - 700
     - setup -136.5 ps before repair and 0.0 after, hold 0.0
   * - Global route, session 1
     - 960
     - overflow 34, no trunk net without its rule, setup -307.6 ps (estimated)
   * - Global route repair
     - 265
     - 798 design and 21 setup cells; setup 0.0, hold -11.8 ps at 58 endpoints
       (estimated)
   * - Detailed route (12 threads)
     - 6,651
     - 1 violation after 20 rounds; extracted setup -44.6 ps (TNS -904.3 ps), hold
       -19.4 ps at 102 endpoints
   * - ECO repair (12 threads)
     - 513
     - on the detailed route's extraction, 145 slew and capacitance misses; 166 design,
       30 setup and 809 hold cells, 54 resized, 2,143 nets changed (release 1.0: 58, 25
       and 361 cells, 993 nets)

The detailed route went 93,114, 30,122, 27,675, 4,332, 1,740, 972, 625, 465, 282, 161,
78, 67, 44, 44, 5, 5, 2, 2, 2, 1 and 1. Release 1.0's went from 58,814 to 0 in 12 rounds.
The last violation is an M3 spacing between ``net34894`` and VSS at x 153.7 um, y 103.7
um. The ECO stage routes again the nets that it changes, and the sign-off's routing check
will show whether that one remains. Setup after the detailed route is close to release
1.0's (-47.3 ps), and hold is worse (-6.4 ps at 6 endpoints there). The ECO repaired
twice as many nets as in release 1.0, and its route, the threshold swap, the final stage
and the sign-off were not run. Before the ECO the database held 118,789 cells at 57.0%
of the core.

ECO route, GDS and sign-off of the run
--------------------------------------

A later session pulled the clone to ac34e93, whose build inputs are those of 374733d,
and ran ``make signoff`` again with the same build folder from 08:03 (UTC). The content
stamps kept every stage through the ECO's repair, and the run went on from the ECO's
route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ECO route (12 threads)
     - 15,658
     - four route sessions of the changed nets stopped on a pin without access point
       (DRT-1231, each a scan flop's SE pin); the fifth went 18,484 to 106 violations in
       20 rounds, all in one place (x 140 to 180 um, y 100 to 120 um, M2 to M4); the
       full route then ended with 0 violations; setup at SS -9.4 ps, hold 0.0 ps
       extracted, 119,794 cells, 57.2%
   * - Threshold swap
     - 521
     - 21 cells to their SLVT twin (10 for slew or capacitance); setup at SS +15.3 ps,
       hold with the shift budgets +6.7 ps; 20 pins still over a limit
   * - Final stage and GDS
     - 238
     -
   * - Sign-off, whole (8 jobs)
     - 1,595
     - SIGNOFF FAIL (below)
   * - Views 662 s, their opening 163 s, clock report's verdict, floorplan rules 36 s,
       scan flush 77 s, four-state check 1 s
     -
     - all pass

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 568 s
           fail slew/func/SS: 6 pins over; worst _118809_/B 0.3677 ns (at most 0.32), _119953_/B 0.3672 ns (at most 0.32)
           fail slew/func/FF: 14 pins over; worst _118809_/B 0.3684 ns (at most 0.32), _119953_/B 0.3678 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1578 s
           fail slew/func/TT: 98.836 ps (at most 60), u_slot_state.g_quarter[3].requester[1][28]$_DFFE_PP_/CLK; 24 of 16136 pins over
   figures: ... synth_cells=1.0963e+05 die_area_um2=53921 core_area_um2=51808 cell_area_um2=16107 wire_length_um=1.6656e+06 power_mw=97.134 period_ns=1.176 setup_slack_ns=0.015592 hold_slack_ns=0.007352 timed_endpoints=71336 ...
   SIGNOFF FAIL srb (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails the same items. Setup at SS +15.6 ps and hold +7.4 ps pass, as do
DRC, LVS, routing, IR and power (97.1 mW at TT). The slew misses are the ones the
threshold swap listed as left over (the same pins ``_118809_/B`` and ``_119953_/B``).
The clock slew miss at TT and its cause were not yet read. ``runs/signoff.csv``, which
``--record`` rewrote in the run's clone, is not committed, since the run did not pass.
