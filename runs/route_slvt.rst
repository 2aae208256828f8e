Routing the SLVT clock tree
===========================

The flow of 4a5a5f9 routed the clock-tree database kept in
``runs/clock_tree_slvt.rst``, with global routing on 8 threads and detailed
routing on 12.

Global route
------------

Ten rip-up rounds left 97 of overflow, against 100 in the first pass, most of it
on M6 (60). The router dropped the trunk's double rule on two nets to ease
congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_spine
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_segment_u_slot_state_g_quarter1_net

The stage took 2,421 s. On global-route parasitics, with no repair, setup at SS
is -232.7 ps (TNS -17.8 ns), against -152.6 ps (TNS -15.8 ns) in the first pass,
and hold at FF -21.4 ps at 171 endpoints (-24.0 ps at 43). The worst path runs
from a slot quarter's ``critical_landed`` register, whose output drives 34.9 fF at a
slew of 461 ps, into the wake pick. It starts 60 ps later than it is captured
(416.7 against 356.2 ps of clock latency), because slot quarter 1 is the latest
regional gate and the wake pick hangs on an ungated tap. The stage repairs
nothing, so the slew and the skew are left to the ECO, whose trunk balance
brings the taps to within 10 ps of the latest target.

Detailed route
--------------

The route stage, now without the narrowing of the trunk rule, reached zero
violations in its tenth round and took 6,785 s on 12 threads:

.. code-block:: text

   54,360  13,530  12,229  1,149  327  89  24  12  12  0

   routing violations 0
   nets over the antenna ratio 0
   Total wire length = 1308683 um.

On the extraction of that database (the ECO stage's first lines, nets renamed),
setup at SS is -278.7 ps (TNS -45.6 ns), against -246.8 ps (TNS -95.1 ns) in the
first pass, and hold at FF -31.3 ps at 368 endpoints (-32.4 ps at 192).

The clock report on the routed database, extracted:

.. list-table:: SS / FF (ps)
   :header-rows: 1

   * - Figure
     - At the tree stage
     - Routed, extracted
     - First pass after its ECO
   * - Gate window
     - 23.4 / 21.6
     - 54.7 / 52.0
     - 54.3 / 46.4
   * - core_clk insertion
     - 380.9 / 287.0
     - 439.5 / 340.8
     - 516.8 / 356.4
   * - core_clk skew
     - 47.3 / 42.4
     - 89.0 / 83.2
     - 83.5 / 81.1
   * - ret_clk insertion, skew
     - 153.7, 14.7 / 102.3, 10.6
     - 150.0, 19.4 / 102.5, 14.8
     - 173.7, 23.6 / 109.9, 16.3
   * - hclk insertion, skew
     - 55.7, 2.4 / 35.1, 1.9
     - 55.6, 4.5 / 36.2, 4.2
     - 63.9, 4.6 / 38.8, 4.1

Routing spread the gate arrivals again, as in the first pass: at SS the banks 6, 2
and 4 arrive at 181.3 to 184.6 ps and the slot quarters 1 and 2 at 235.4 and
236.0 ps. The gate window and the skew are for the ECO's trunk balance. Insertion
rose by 58.6 ps at SS with the extraction.

ECO trunk balance, first try
---------------------------

The ECO stage of 14e877c, run up to its trunk balance on this database
(12 threads), stopped in its first ``insert_buffer``:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

``insert_buffer`` legalises the new buffer at once, and the detailed placer had
not been set up in that session. The balance now makes its delay buffers in the
database and leaves them to the ECO's legalisation.

Second try, 12 threads, with the buffers made in the database:

.. code-block:: text

   eco: trunk arrivals at SS 193.8 to 356.2 ps before the balance, 223.4 to 356.2 ps after,
        21 buffers added, 133 steps, 223.4 to 356.2 ps read again

It ran through and read the same arrivals after a fresh estimate, but its targets
were wrong. The latest target, 356.2 ps, was an ungated tap's input, which sits
behind the tree stage's balance stages, so every regional gate got a delay buffer
and was slowed as far as the steps went (223.4 to 271.8 ps). Setup at SS moved from
-278.7 to -275.4 ps (TNS -45.6 to -49.7 ns) and hold at FF from -31.3 ps at 368
endpoints to -36.5 ps at 306. The balance now takes the regional gates only.

Third try, 12 threads, regional gates only:

.. code-block:: text

   eco: trunk arrivals at SS 193.8 to 253.5 ps before the balance, 223.4 to 253.0 ps after,
        6 buffers added, 50 steps, 223.4 to 253.0 ps read again

Banks 0, 2, 4 and 6 and both ingress gates got a delay buffer each, and the rest
slower thresholds. The spread of the late arrivals at SS fell from 59.7 to 29.6 ps.
The six delayed gates still arrive at 223.4 to 226.6 ps, since one delay buffer
taken to the end of its ladder adds about 30 ps where about 50 are needed, so a
second buffer in series is the next step. Setup at SS stayed at -278.8 ps (TNS
-45.6 to -42.1 ns), and hold at FF went to -30.7 ps at 355 endpoints. These are
the balance's own figures on the extraction and global-route estimates; the rest
of the ECO, its route and the clock report after it have not run.
