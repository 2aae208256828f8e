Clock trees at CTS
==================

The clock-tree stage (``flow/cts.tcl``, ``make cts``) builds the planned
``core_clk`` trunk by script and lets the tree builder grow only the trees
below it. From the ``core_clk`` pin a BUFx24 root drives the spine to a
BUFx24 centre buffer, which drives two BUFx24 branch buffers. Each branch
buffer feeds a south and a north tap, and every target is reached from its tap
through two BUFx12f segments whose lengths add up to the longest
tap-to-target distance. The targets are the 17 regional gate clock pins and
the ungated taps, which split the free-running registers into groups of about
250. A BUFx12f driver beside each gate feeds the tree below it, and every
macro gets a driver at its clock pin, fed from beside its gate. BUFx4 stages
ahead of the tree roots then balance every tree to the latest one. The trunk
nets carry a rule of double width and spacing on M4 to M7.

Every run used 8 threads unless a row says otherwise. Parasitics are estimated from placement with clock
wires at the M5 values. The figures are the project's clock report
(``make clock_report``: one session per corner, arrivals midway between early
and late, skew over all sinks with the macro clock pins) unless a row says
otherwise.

First trunk
-----------

The first version followed the plan literally. The branches ended in the
middle of the two bank channels, the taps sat at a quarter and three quarters
of the core height, a quadrant buffer fed each tap, and the ungated registers
hung on one tap per quadrant. On the placed database of 06:40 it gave:

::

    FIGURE slow_gate_window_ps 23.2
    FIGURE slow_core_clk_insertion_ps 429.9
    FIGURE slow_core_clk_skew_ps 126.9

We found three causes:

- The placer keeps each regional gate beside its enable register. The bank
  gates stood up to 140 um from their macros, and the slot-quarter gates sat
  at the south edge while each quarter's 960 registers spread over about
  220 x 70 um. Final segments ran up to 121 um, and every tree below a gate
  started with a long wire.
- The ICGx1 drove the wire to its tree's root and took 50 to 80 ps at SS,
  with slews up to 150 ps.
- The tree builder balances each net on its own, so the trees ended between
  85 and 192 ps below their roots.

Second version
--------------

Each gate now moves to the centroid of its sinks (a bank gate to its macro's
clock pin), the taps sit at the mirrored centroids of their targets, the
quadrant buffers are gone, and each branch buffer stands at the point of
equal Elmore delay to its two taps. The gate drivers are held FIRM, because
the tree builder otherwise moved them up to 44 um to the roots of their trees
and gave the ICG its long wire back. The balance adds BUFx4 stages ahead of
each early tree.

Trial runs of this version showed four faults, each fixed before the next
run:

- North-east taps 9 ps late, because the equal-delay point was laid off along
  y only while the two taps stand 20 um apart in x. It now follows the
  Manhattan path.
- Balance overshoot to 85 ps of skew. The first BUFx4 behind a gate adds only
  half a stage, because it also unloads the ICG, and stacked stages
  lengthened once legalised. The stage delay is now the largest step seen per
  stage, and every round is legalised before it is measured.
- Table macros hung on their registers' leaf nets arrived 30 ps early and
  20 ps late (431.6 and 484.0 ps at SS, the latter the latest ``core_clk``
  sink). Fed straight from the ICG, they slowed the table registers' tree by
  40 ps, and fed from the gate driver's output, the balance stages slowed it
  by 30 ps. Each macro now has a driver at its pin, a feed beside its gate and
  its own place in the balance, and a table gate's feeds hang on one extra
  buffer beside the gate.
- Nine clock pins above 60 ps at the typical corner (89.6 ps at
  ``u_fill.fill_data[217]``). The tree builder had joined a lone register and
  leaf buffer to a cluster 95 um away, and the east banks' access registers
  to a buffer 60 um away. Far slow loads now get a repeater at their
  centroid (26 in the last run).

Full runs
---------

``make cts`` ran in full five times: on the placed database of 06:40
(1,737 s), on that of 09:06 (1,610 s), twice on that of 09:55 (1,718 s and
1,617 s), and once each on the placements of commits 48667a8 (1,842 s) and b00d565
(1,377 s), and once on the b00d565 netlist placed by the flow of commit 098328a
(1,325 s, 7 threads). A third
09:55 run stopped at its last command because the script was edited while it
ran, and ``make`` removed the stage's database, which also lost the 06:40
database before its clock report. The two 09:55 runs differ in the macro
feeds, and the 48667a8 run adds the repeaters for far loads.

.. list-table:: Clock report figures (ps, share in %), SS / FF
   :header-rows: 1

   * - Run
     - Gate window
     - core_clk insertion
     - core_clk skew
     - ret_clk insertion, skew
     - hclk insertion, skew
     - Gated share
   * - Target
     - 20
     - 350
     - 80
     - 350, 80
     - 350, 80
     - 70
   * - First trunk, 06:40, SS only
     - 23.2
     - 429.9
     - 126.9
     - 184.2, 12.9
     - 62.6, 3.6
     - 78.5
   * - Second version trial, 06:40
     - 18.7 / 15.6
     - 482.1 / 321.8
     - 79.7 / 60.9
     - 187.9, 19.9 / 113.4, 13.2
     - 64.8, 2.9 / 38.6, 2.4
     - 78.6
   * - 09:06
     - 8.6 / 7.1
     - 444.7 / 303.3
     - 48.8 / 46.3
     - 179.9, 14.8 / 111.0, 11.3
     - 63.7, 2.6 / 37.9, 2.2
     - 75.1
   * - 09:55, macros on leaf nets
     - 13.0 / 12.1
     - 484.0 / 347.0
     - 64.9 / 69.8
     - 187.7, 19.1 / 116.6, 14.5
     - 65.8, 2.6 / 38.9, 2.0
     - 75.1
   * - 09:55, macro feeds
     - 13.0 / 12.1
     - 482.3 / 325.4
     - 58.4 / 45.2
     - 187.7, 19.1 / 116.6, 14.5
     - 65.8, 2.6 / 38.9, 2.0
     - 75.1
   * - 48667a8, macro feeds and repeaters
     - 12.5 / 10.0
     - 493.7 / 325.3
     - 79.8 / 53.3
     - 191.3, 25.0 / 115.8, 17.0
     - 65.9, 2.3 / 38.8, 1.9
     - 75.1
   * - b00d565, same script
     - 11.1 / 10.0
     - 478.3 / 314.6
     - 72.6 / 49.0
     - 191.7, 20.7 / 116.6, 14.6
     - 63.8, 1.3 / 37.9, 1.6
     - 77.0
   * - b00d565 placed by the flow of 098328a (channel keep-outs), same script
     - 15.3 / 14.1
     - 478.7 / 321.6
     - 53.5 / 41.3
     - 178.3, 17.5 / 110.1, 11.6
     - 64.2, 2.8 / 37.9, 2.1
     - 77.0

In the last run the report passes at FF and misses only the insertion at SS:

::

    FIGURE slow_core_clk_sinks 9021
    FIGURE slow_core_clk_earliest_ps 413.9
    FIGURE slow_core_clk_insertion_ps 493.7
    FIGURE slow_core_clk_skew_ps 79.8
    MISS slow_core_clk_insertion_ps 493.7 against max 350.0
    CLOCK REPORT FAIL (slow): 1 targets missed
    CLOCK REPORT PASS (fast)

Larger clusters below the trunk
-------------------------------

One trial on the same placed database (098328a flow, 6 threads) gave the tree
builder clusters of 30 sinks within 60 um (in place of 16 within 40 um) and
the buffers BUFx12f, BUFx16f and BUFx24, with BUFx24 at each root. The tree
below the trunk took 851 cells in place of 1,312, but insertion and skew grew
at SS, and setup after repair was left at -8.9 ps:

::

    FIGURE slow_core_clk_insertion_ps 505.0     (478.7 with the stage's settings)
    FIGURE slow_core_clk_skew_ps 90.1           (53.5)
    FIGURE fast_core_clk_insertion_ps 333.7     (321.6)
    MISS slow_core_clk_skew_ps 90.1 against max 80.0

The wider clusters put more wire on each leaf buffer, which costs more than
the level it saves. The setting was not kept. The trunk itself (about 226 ps
to the segment ends in the 48667a8 run) and the balance stages ahead of the
early trees remain the places to cut.

Timing and cells
----------------

These figures come from the stage's own report (``4_cts.rpt``),
with both corners loaded in one session and the SDC read again after the
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 06:40
     - 09:06
     - 48667a8
     - b00d565
     - 098328a
   * - core_clk setup WNS / TNS at SS before repair (ps)
     - -417.0 / -108,308
     - -88.8 / -15,634
     - -184.3 / -181,489
     - -85.8 / -7,518
     - -156.7 / -32,344
   * - after repair
     - -393.6 / -7,625
     - 0 / 0
     - -22.0 / -178
     - 0 / 0
     - 0 / 0
   * - hold WNS at FF before repair (ps), endpoints
     - -51.8, 2,954
     - -52.7, 2,590
     - -54.3, 3,014
     - -42.2, 2,588
     - -44.3, 2,156
   * - after repair
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added by the tree
     - 1,174
     - 1,223
     - 1,276
     - 1,289
     - 1,312
   * - cells added by setup and design repair
     - 25
     - 10
     - 30
     - 14
     - 14
   * - hold cells added (HB2xp67 but for a few buffers)
     - 5,466
     - 4,925
     - 5,468
     - 5,074
     - 4,408

``ret_clk`` and ``hclk`` met setup at both corners in every run. Hold repair
chose HB2xp67 only, mostly on the scan inputs of the slot state. In the 06:40
netlist the worst setup path ended on
``u_reg_bridge.u_crossing_reset.u_destination_crossing_sync.stage1_q``, a
crossing reset synchroniser that the SDC of that netlist gave no bound, so it
was timed as a path between asynchronous clocks. It is gone from the later
netlists.

A one-off query at the typical corner (not a project check) found a worst
clock-pin slew of 37.6 ps in the 09:06 run and 89.6 ps in the 09:55 run with
macro feeds. It was not repeated on the 48667a8 run.

The clock report on a database without a tree
---------------------------------------------

The report was run once on the placed database (then ``build/cts/start.odb``),
whose clock nets are still unbuffered. It failed at both corners with exit
code 1, and ``make`` stopped:

::

    MISS slow_gate_window_ps 2259.9 against max 20.0
    MISS slow_core_clk_insertion_ps 11660.3 against max 350.0
    MISS slow_core_clk_skew_ps 10705.2 against max 80.0
    MISS slow_ret_clk_insertion_ps 4746.6 against max 350.0
    MISS slow_ret_clk_skew_ps 1109.4 against max 80.0
    CLOCK REPORT FAIL (slow): 5 targets missed
    CLOCK REPORT FAIL (fast): 5 targets missed
    make: *** [clock_report] Error 1

A missing clock, a clock that reaches no sink and a ``core_clk`` that reaches
no regional gate stop the report with an error. Those cases were not run,
and neither was the extraction branch for a routed database.

What is left
------------

- Insertion at SS is 478.3 ps on b00d565 (493.7 on 48667a8) against 350. The trunk reaches the
  gates at 216 to 229 ps through the port and five buffer levels of 25 to
  50 ps each at SS. Below a gate the ICG, its driver and three or four tree
  levels over regions up to 230 um wide add about 230 ps, and the balance pads
  every tree to the slowest. The split of 150 ps above the gates and 200 below
  in the implementation plan (Clocking) does not hold at SS with these
  estimates. It would move with gated regions kept compact in placement (the
  slot quarters, fill and wakeup registers each spread over most of the core
  width), a larger ICG in the gate wrapper, and extraction of the trunk on M6
  and M7 instead of the M5 estimate.
- The trunk has a rule of double width and spacing on M4 to M7, but this
  OpenROAD has no routing-layer range for a single net, so the trunk is not
  held to M6 and M7. ``set_routing_layers -clock M4-M7`` applies to every
  clock net.
- The stage moves the 17 gates up to 140 um from where placement left them,
  so the enable paths are no longer local. They met setup at SS in the
  estimate.
- Nothing here is routed or extracted, and sign-off was not run.
- ``make cts`` and ``make clock_report`` depend on the placed database, so
  they rebuild placement when its inputs have changed. That happened once in
  these runs and rebuilt ``build/flow/base`` from the checkout of the time.
