Clock trunk by leaves
=====================

Routed and extracted at SS, the SLVT tree of 4a5a5f9 gave a gate window of 54.7 ps,
core_clk insertion of 439.5 ps and skew of 89.0 ps (run record "Routing the SLVT
clock tree"). A trace of the extracted clock paths on that database showed where the
time goes:

.. code-block:: text

   core_clk_root/Y                       32.4   BUFx24_ASAP7_75t_SL at 163026 3780
   core_clk_branch_east/A               119.4  slew 260.7  net core_clk_spine  fo 3
   core_clk_branch_east/Y               171.7
   core_clk_segment_u_wakeup/A          202.7  slew 111.9  net core_clk_branch_east_net  fo 19
   u_wakeup.u_gate.u_icg/CLK            243.0  slew  46.5  segment of 65 um
   u_wakeup.u_gate.u_icg/GCLK           266.8   ICGx1_ASAP7_75t_SL at 180198 29970
   core_clk_gate_u_wakeup/Y             286.7   gate driver
   clkbuf_0 ... clkbuf_3_5_0/Y          386.7   three tree levels
   clock_repeater_3/Y                   444.3
   u_wakeup.reread_sector[1]$_DFF_P_    474.1   at 266.8 27.0 um

- One BUFx24 at the pin drove the spine to both branch buffers, 260 um of bounding box,
  with 214 and 261 ps of slew at their inputs: 70 and 87 ps of wire alone.
- Each branch buffer drove every segment buffer of its two quadrants (9 and 19 loads),
  and the segments ran 11 to 96 um from the quadrant taps to their gates.
- One gate served each region. The wakeup's 1,563 registers spread over about
  180 x 80 um, and the slot quarters are not compact: each quarter's 992 registers lie
  in six to eight 80 x 40 um cells of the centre column, interleaved with the others.
  Below the wakeup gate, a driver and five levels took 231 ps.

The new structure
-----------------

The trunk ends in 4 x 4 leaves at the middle of four equal strips of the core's height,
in columns at 69.0, 116.1, 210.2 and 257.3 um. The outer columns stand in the bank
channels' placeable strips, clear of the keep-outs, and the inner ones halfway to the
core centre, clear of the table macros. Every buffer drives two arms of one length, so
each leaf sees the same buffers and wire from the pin. Each regional gate is repeated
at every leaf that holds its registers, the copies share the region's enable and test
enable, and each is an ICGx5 that drives its local tree. The free-running registers take
a tap at each leaf. The tree stage's latency balance puts its delay stages below the
gates, so the gate inputs keep the leaf arrival.

The change went to one review from the requirements, the plan and the proposal (design
review, rows 18 to 23).

Attempts at the tree stage
--------------------------

Each attempt ran the clock-tree stage on ``3_place.odb`` of 4a5a5f9 at 4 threads, and
the clock report on its result, with placement estimates (clock wires at M5).

.. list-table:: core_clk at SS, tree stage, estimated (ps)
   :header-rows: 1

   * - Attempt
     - Gates
     - Gate window
     - Insertion
     - Skew
     - Balance target
   * - 4a5a5f9 (trunk to 17 gates)
     - 17
     - 23.4
     - 380.9
     - 47.3
     -
   * - 1: seven trunk levels, a copy where a leaf holds 32 sinks or more
     - 49
     - 4.4 (the 17 first copies)
     - 342.7
     - 54.1
     - 339.9
   * - 2: five trunk levels (the root drives the half buffers, the halves the risers),
       a copy from 8 sinks
     - 57
     - 5.9
     - 332.0
     - 54.1
     - 328.5
   * - 3: a copy at every leaf that holds a sink, the tree builder's root buffer below
       each gate and tap taken out
     - 61
     - 7.6
     - 321.2
     - 65.7
     - 309.3

At FF the third attempt gave a window of 5.1 ps, insertion of 222.3 ps and skew of
43.4 ps. The gated share stayed 77.0%. The worst enable setup slack at SS was 587.6 ps
and the worst enable hold slack at FF 122.0 ps, over all 61 gates.

In the first two attempts the latest tree was a fill copy whose small groups had been
joined to a copy 88 um away, behind a long-wire repeater, which set the balance target.
The third attempt gives every leaf its own copy. Taking out the tree builder's root
buffer saved a level below each gate, but 35 to 39 long-wire repeaters came back where
a gate now drives its first level over more than 30 um, and the skew rose by 11 ps.
The first attempt's report counted only the 17 original gates in the window and the
gated share, which the clock report now finds by name.

A fourth run repeated the third with the layer R and C fitted to the extraction (run
record "Parasitic estimates against extraction") and the signal wires of the tree
stage at the extraction's unit values. Its balance target was 320.9 ps, and its repair
left -11.9 ps of setup at SS (TNS -31.0 ps) on those estimates, against 0.0 with the
platform's values, with 200 setup and design cells and 1,776 hold cells. Its clock
report, which keeps the platform's values, repeated the third attempt's figures.

Fourth attempt: root drivers at their loads
-------------------------------------------

The third attempt's tree, on the new placement of 987bb9c (fitted wire values in
placement), gave 357.2 ps of insertion and 98.9 ps of skew at SS. Two local trees
show why. The copy ``u_slot_state.g_quarter[1].u_gate_copy2`` stands at its leaf
(118.3, 104.0 um) and its registers at x 139 to 160 um. With the root buffer taken
out, the copy drove 14 first-level buffers 25 to 45 um away, and the long-wire pass
put two repeaters in series in front of 11 of them, so its sinks spread from 294.4 to
358.5 ps. Below ``core_clk_tap_13`` the latency balance's BUFx4 stage drove all 14
first-level buffers, and a second repeater stood in front of the first at the same
spot (345.0 to 386.1 ps).

The fourth attempt keeps the tree builder's root buffer below each gate copy and tap,
swaps it for a BUFx24 and moves it to the middle of its loads. Every branch of a local
tree then has the same stages and short wires, and the long wire runs from the gate to
the root buffer alone.

.. list-table:: Tree stage on the placement of 987bb9c, estimated (ps)
   :header-rows: 1

   * - Attempt
     - Repeaters
     - Widest tree
     - Insertion SS / FF
     - Skew SS / FF
     - Gate window SS / FF
   * - 3 (root buffers taken out)
     - 41
     - 64.1
     - 357.2 / 244.8
     - 98.9 / 63.3
     - 8.5 / 5.8
   * - 4 (root buffers at their loads)
     - 1
     - 22.7
     - 330.6 / 234.4
     - 37.7 / 28.5
     - 8.5 / 5.8

Both runs have the domain balance below, and the hold repair of the tree stage with
the test controls free and the shift budgets (2,084 and 2,051 hold cells). Setup at SS
was met after the stage's repair in both. The worst enable slacks were 537.8 ps
(setup, SS) and 133.6 ps (hold, FF) in the fourth attempt, and the gated share stayed
77.0%. The third attempt ran at 8 threads in 864 s, the fourth at 3 threads in 995 s.

Domain balance
--------------

In shift mode one clock drives all three ports, and the port budgets count from the
mean latency of all registers. The ``ret_clk`` and ``hclk`` trees reach their registers
about 150 and 245 ps before ``core_clk``'s, which broke hold at ``scan_out[10]``
(-235.0 ps at SS after the ECO of 4a5a5f9). The tree stage now puts BUFx4 stages at
each of the two ports until the domain's mean latency at SS meets ``core_clk``'s. The
change had one review (design review, rows 24 to 26).

.. code-block:: text

   domain balance ret_clk round 1: mean 153.8 ps, core_clk 301.5 ps, stage 30.0 ps, 5 stages
   domain balance ret_clk round 2: mean 257.7 ps, core_clk 301.5 ps, stage 20.8 ps, 2 stages
   domain balance hclk round 1: mean 55.5 ps, core_clk 301.5 ps, stage 30.0 ps, 8 stages
   domain balance hclk round 2: mean 221.6 ps, core_clk 301.5 ps, stage 20.8 ps, 4 stages

.. list-table:: Mean register latency, fourth attempt (ps)
   :header-rows: 1

   * - Domain
     - Registers
     - SS before / after
     - FF before / after
     - Stages
   * - ``core_clk``
     - 9,657
     - 311.1
     - 218.2
     -
   * - ``ret_clk``
     - 4,324
     - 153.8 / 320.3
     - 99.4 / 205.8
     - 8
   * - ``hclk``
     - 73
     - 55.5 / 307.6
     - 34.9 / 196.2
     - 12

At FF the stages leave the two domains 12 to 22 ps early, since a chain of BUFx4 speeds
up more from SS to FF than a tree does. Routing will move ``core_clk`` again, so the
shift mode's port holds are still repaired in the tree stage and the ECO.

Global route
------------

The fourth attempt's tree went to global route at 4 threads with the trunk's rule at
double width and spacing on M6 and M7, and with every clock net that reaches no
register held to M6 and M7. The router gave the rule up on four trunk nets, each
after ten rounds of rip-up, and was stopped after 70 minutes:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_pair_0_1_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_half_0_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_half_1_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_pair_0_0_net

The overflow that the router fights is on M6 (60 of the 97 in the route of 4a5a5f9),
at the header table's pin edge (x 233 to 236 um, y 39 to 62 um) and at bank 5's. The
rule is now double spacing at the minimum width on M4 to M7, the clock layers are
M4 to M7 again, and the fifth run repeats the fourth with that rule.

The fifth run's global route (4 threads, the stage of 1a7a363 with repair) took 16
minutes and left an overflow of 92, 58 of it on M6. It gave the rule up on one trunk
net, ``core_clk_half_1_net``: the east half buffer stands at x = 233.8 um, right below
the header table's pin edge, where the overflow is. A band lower in the south band
would keep it off that corner; that is not yet tried. On the fitted global-route
parasitics, after the design repair (327 buffers in 193 nets), setup at SS was
-60.9 ps at 397 endpoints, against -232.7 ps for the trunk of 4a5a5f9 with no repair,
and the setup repair took it to +30.2 ps with 31 buffers and 143 cells resized.
The hold repair that followed, with the shift mode's budgets, started from
-152.2 ps at 8,984 endpoints and had not ended after 83 minutes, since the global
router routes the nets near each new buffer again; it was stopped, and hold is left
to the ECO stage again. No detailed route of the trunk by leaves has run.

With the band moved halfway between the first leaf row and the tables' keep-out
(y = 30.6 um), the third attempt's tree on the placement of 987bb9c routed globally in
13.6 minutes at 8 threads with an overflow of 172 (90 on M6), and the router again gave
up the rule on ``core_clk_half_1_net``. The congestion report places 76 of its 117
cells at x 230 to 240 um, y 30 to 70 um, along the header table's pin edge and south of
it, where the header's read and write words fan out into the centre column. The band
alone does not clear it. The run was stopped in its repair for the fourth attempt.

The fourth attempt's tree on the same placement (620eee9) routed globally with an
overflow of 167 (89 on M6), and ``core_clk_half_1_net`` lost its rule again. The
stage's repair then took setup at SS from -136.7 ps at 209 endpoints to +30.2 ps (311
buffers for slew in 176 nets, 12 for setup, 104 cells resized). The incremental route
after the repair got neither the stage's bound of 10 rip-up rounds nor its congestion
allowance, so it ran the default 50 rounds on the overflow for about an hour and
stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now passes both to the incremental route, and the ECO's does too. No
detailed route of the trunk by leaves has run yet.

Header pin edge
---------------

Two changes aim at the overflow at the header table's pin edge: an 8 um strip west of
the header's keep-out takes no cells in placement (x 223.6 to 231.6 um, y 38.9 to
64.8 um), and the band runs along the first leaf row (22.3 um), out of the header's
fan-out. A trial of both (global placement to global route at 3 threads, scripts of
620eee9 with the two changes) gave:

.. list-table:: Global route and tree stage
   :header-rows: 1

   * - Run
     - Overflow (M6)
     - Trunk nets without the rule
     - Insertion SS / FF
     - Skew SS / FF
     - Gate window SS / FF
   * - 620eee9, band at 30.6 um
     - 167 (89)
     - ``core_clk_half_1_net``
     - 330.6 / 234.4
     - 37.7 / 28.5
     - 8.5 / 5.8
   * - strip and band at 22.3 um
     - 129 (60)
     - none
     - 315.5 / 222.9
     - 29.7 / 22.4
     - 8.6 / 5.7

The tree figures are estimates at the tree stage, on different placements. The rest of
the overflow lies at the header's pin edge itself (29 cells) and at the west waiter
table's (17), where both waiter macros face their pins into the 20 um channel between
them. The trial's placement had -45.8 ps of setup at SS against -164.7 ps for that of
987bb9c, which we take as placement noise rather than an effect of the strip.

A further trial added the same 8 um strips along the two waiter macros' pin edges,
which close their channel to cells. Global route then overflowed 171 times (89 on M6),
and ``core_clk_half_1_net`` lost its rule again: the logic pushed out of the channel
went east, and the header's edge had 39, 21 and 18 overflow cells at y 40, 30 and 50 um
against 29, 8 and 1 without the waiter strips. The waiter strips were dropped.

Global route of c65035f
-----------------------

The flow of c65035f (the strip along the header's pin edge, the band along the first
leaf row, the fourth attempt's tree and the bounded incremental route) ran from global
placement to the end of global route at 8 threads. Its tree stage repeated the trial's
figures exactly. Global route took 1,876 s in all, 10.3 minutes of it in the first
route, and kept every trunk net on its rule.

.. code-block:: text

   M6             1138492        376954           33.11%             3 /  0 / 60
   Total          6940114       2310141           33.29%            12 /  5 / 129
   timing on global-route parasitics after repair
     slow core_clk setup wns_ps -42.5 tns_ps -165.1
     fast hold wns_ps -1.6 endpoints 1

The repair added 222 buffers for slew and capacitance and 33 for setup, and its own
table ended at +30.8 ps with the 30 ps margin. The incremental route of the changed
nets then took setup at SS to -42.5 ps. The two worst paths end in the wakeup stage,
and each loses 29 to 38 ps to the clock alone: ``u_wake_pick.pick_grant[121]`` is
clocked at 323.4 ps and ``u_bank_sched.read_select[0]`` at 332.3 ps, while their
captures see 294.6 and 293.9 ps. The launching registers sit on the latest trees, the
ungated taps with 722 and 406 sinks (339.6 to 355.2 ps at the tree stage), which also
set the balance target. The first path also carries three weak placement buffers
(BUFx2 and BUFx3 at 134 to 194 ps of slew) on its long wire to the wakeup stage.

A detailed route of c65035f (12 threads) was started to read its first rounds and was
stopped with the session after two. It went as the route of 4a5a5f9 did, which ended
clean after ten rounds:

.. list-table:: Detailed route rounds (violations, minutes)
   :header-rows: 1

   * - Route
     - Round 0
     - Round 1
   * - 4a5a5f9
     - 54,360 (25.4)
     - 13,530 (27.1)
   * - c65035f
     - 53,056 (22.4)
     - 11,661 (22.0)

What is open
------------

None of the attempts has been routed in detail. At the tree stage the fourth attempt
gives 315.5 to 330.6 ps of insertion and 29.7 to 37.7 ps of skew at SS, estimated, and
the SLVT tree of 4a5a5f9 gained 58.6 ps from the tree stage to the extraction, most of it
on the spine that this trunk no longer has. Whether the routed insertion stays within
350 ps, and the window within 20 ps once the trunk is routed on M6 and M7, is for the
next routed run. Global route still overflows at the table macros' pin edges.
