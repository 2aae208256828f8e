Clock tree in SLVT with a shorter trunk
=======================================

The routed database of the first pass was lost with its machine, so every stage
was built again from the RTL of b00d565. Before routing it again we changed the
clock-tree stage, whose ``core_clk`` insertion at SS (478.7 ps at the tree,
516.8 ps extracted after the ECO) was the largest clock miss. Every run below
started from the same placed database (flow of dbdb93a, whose unchanged tree
stage repeated the figures of 098328a exactly) and ran ``flow/cts.tcl`` on 4 threads, 3 for trial A. The figures
are the project's clock report on the stage's database, estimated from placement.

Trials
------

A. SLVT clock network
   The trunk buffers, the gate drivers, the tree builder's buffers, the balance
   stages and the 17 regional ICGs take SLVT cells. Repair after the tree keeps
   to LVT and RVT. Insertion at SS fell by 74 ps.

B. A, and a trunk two levels shorter
   The root at the pin drives the spine and both branch buffers on one net, so
   the centre buffer is gone. Each target hangs on one buffer beside its tap,
   where it had two whose wires were matched to the longest target. Insertion
   fell another 24 ps, and the gate window widened to 23.4 ps, because a near
   target now arrives before a far one (bank 6 at 170.4 ps, slot quarter 1 at
   193.8 ps at SS).

B2, B3, B4. B with a trunk balance at the tree stage
   Early targets got slower segment buffers (B2), a delay buffer at the pin
   and a slower threshold (B3), or that with a ladder of smaller delay buffers
   (B4). B2 stopped after its balance: smaller segment buffers unloaded the
   shared branch nets, and the spread went from 182.5-208.4 ps to
   171.1-202.3 ps. B3 and B4 each reported a spread under 20 ps within the
   stage, but the clock report found 22.2 and 30.5 ps, with insertion up by
   20 and 33 ps. The cause was not traced. The likeliest is that the new
   buffers and their nets were timed on estimates that the stage did not
   update. The balance was dropped from the tree stage.

B with gate drivers of BUFx16f
   The same master also served the repeaters and the macro drivers. Insertion 390.3 ps and skew 54.9 ps at SS, both worse than B.

Trials A and B also kept the HB1xp67 and HB2xp67 delay cells barred by
mistake, because a bracket pattern in ``get_lib_cells`` matched nothing, and
their hold repair used plain buffers. The stage now names the cells in full.

.. list-table:: Clock report, SS / FF (ps; hold cells from the stage report)
   :header-rows: 1

   * - Run
     - Gate window
     - core_clk insertion
     - core_clk skew
     - Hold cells
   * - Target
     - 20
     - 350
     - 80
     -
   * - First pass (flow of 098328a), built again here
     - 15.3 / 14.1
     - 478.7 / 321.6
     - 53.5 / 41.3
     - 4,408
   * - A
     - 13.6 / 13.8
     - 405.0 / 297.4
     - 47.6 / 40.4
     - 4,971 (buffers)
   * - B
     - 23.4 / 21.6
     - 380.9 / 287.0
     - 47.3 / 42.4
     - 4,644 (buffers)
   * - B3
     - 22.2 / 17.7
     - 400.5 / 294.9
     - 47.3 / 41.7
     - 3,781
   * - B4
     - 30.5 / 24.5
     - 413.9 / 303.8
     - 50.1 / 41.8
     - 4,014
   * - B, BUFx16f gate drivers
     - 23.4 / 21.6
     - 390.3 / 291.3
     - 54.9 / 44.9
     - 3,901
   * - B as kept
     - 23.4 / 21.6
     - 380.9 / 287.0
     - 47.3 / 42.4
     - 3,567

ret_clk went from 178.3 to 153.7 ps of insertion at SS and hclk from 64.2 to
55.7 ps in every SLVT run. Setup after the stage's repair was met at SS in B as
kept (-125.3 ps before repair, -156.7 ps in the first pass), and hold at FF was
met.

What we kept
------------

B, with the delay cells freed for hold repair. The stage also now:

- gives the trunk its double rule on M6 and M7 only, where the route stage used
  to narrow it on M4 and M5 after global routing had reserved the wide rule
  there;
- renames the nets that share a name with an instance, which the ECO did before.

The tree stage took 1,154 s. Its gate window misses by 3.4 ps at SS, and the
balance moves to the ECO, where the trunk is extracted. Insertion at SS still
misses by 30.9 ps, and the route will add to it (38 ps in the first pass).
SLVT cells on the clock network count towards the SLVT share: 1,289 of the
99,283 cells of the kept stage's database (1.3%, macros, taps and fill aside,
counted by a one-off query). Nothing here is routed or extracted.
