Global route congestion of the first routed pass
================================================

The first pass took the netlist of commit 48667a8 through placement, the
clock-tree stage and into ``flow/global_route.tcl`` with 8 threads. Placement
gave 96,831 cells at 51.6% utilisation with ``core_clk`` WNS -120.7 ps, and the
tree stage ended at -22.0 ps after repair (``runs/clock_tree.rst``). Global
routing then spent 25 minutes in its extra rip-up iterations (10 of 50 done)
without finishing, and we stopped it.

Diagnosis
---------

A separate session routed the same database once with no extra iterations and
``-allow_congestion``, so that the congestion report could be read. Nearly all
overflow is on the horizontal layers, while M5 and M7 stay lightly used:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1009524        560268           55.50%            11 /  0 / 70829
    M3             1329430        555320           41.77%             1 / 26 / 459
    M4             1028167        499168           48.55%             8 /  1 / 34469
    M5             1148123        287029           25.00%             1 /  6 / 69
    M6              864976        368450           42.60%             8 /  0 / 6164
    M7              921646         67585            7.33%             0 /  2 / 23
    Total          6301866       2337820           37.10%            29 / 35 / 112013

Summing the overflow of the report in 10 um squares shows where it sits (one
character for each square, west to the left, north at the top, the darker the
more overflow):

::

     130      .
     120    . .                    .
     110      .....             .....
     100     ..---.    . .......=--..
      90     .:##*:    .........*+%:
      80      .+++:    .::::....+++:
      70      .--:.   .:-==-:...---.
      60      .....   .-==+=....:-+.
      50              .#=:#=.:::.=@:.
      40              .+--*-.:::.-%:.
      30              ...:.....:....

The two columns of overflow at 40 to 60 um and at 260 to 290 um are the bank
channels and their south mouths, and the patch at 170 to 220 um lies around the
waiter macros and their 12 um channel. Each bank channel takes the pins of four
64x256 macros, about 2,100 in all, on M4 from both sides, and holds the banks'
input registers as well, so the horizontal tracks across the 25 um channel are
used twice over. The placement picture also shows the south band packed while
the middle of the core north of the table macros stays nearly empty, because
the placer fills each bin up to the target density of 0.60 near the ports.

Fix
---

For the next pass we widened the bank channels from 25.1 to 40.2 um and the
waiter channel from 12.1 to 20.3 um, which adds horizontal tracks in proportion
while the pin count stays the same, and lowered the placement density target
from 0.60 to 0.50 so that logic moves out of the channels and north into the
empty middle. The centre column between the bank pairs remains 106 um wide.

Second pass
-----------

The b00d565 netlist was placed with those fixes (``runs/place_b00d565.rst``) and
routed in the same way. Overflow halved, to 58,062, again almost all on M2 and M4:

::

    M2             1024490        465630           45.45%            10 /  1 / 35022
    M4             1045630        376173           35.98%             8 /  0 / 20181
    M6              878740        279737           31.83%             6 /  0 /  2564
    Total          6393713       2127765           33.28%            25 / 14 / 58062

::

     120                      .....
     110        ....        . :###.
     100        :-=-      ..  -@@@..
      90      . +%%#      .. .=@@@..
      80        =**+      ....+@@@..
      70        ....        ..=@@@..
      60        .          ...::*%
      50                  ..  ..#@

The overflow now sits over the inner bank of each pair (76 to 109 um and 218 to
251 um) in the south bank row, and in the lower half of the west channel. Over a
macro the horizontal capacity of a routing cell is 6 tracks, all on M6, against a
demand of 13 to 15. Tracing ten of the overflowing nets found two kinds, both
between the centre column and a channel: write data from the centre to the four
banks of one side (four loads in the channel), and bank read data from the read
select in the channel to two loads at the west edge of the centre column. The
write data comes from one register for all eight banks, whose shortest place is
between the two channels, so its wires to either side cross an inner bank. The
placement picture shows the centre column filled up to the north edge, with 2,226
slot-state, 795 wakeup, 161 scheduler and 145 fill registers in it.

The clock-tree stage of this pass passed (``runs/clock_tree.rst``), and global
routing with extra iterations was stopped after 11 of 50 iterations and 26
minutes, still with overflow.

Data path held in the south band
--------------------------------

One trial put the registers of ``u_bank_sched``, ``u_wakeup``, ``u_fill`` and both
ingress units (8,858 cells) in a region over the south band. The region type
stops the detailed placer from legalising other cells into the band, so the trial
routed a copy in which the region was dropped after global placement. Overflow
rose to 433,426, now on every layer and worst in the south band itself, which
cannot hold the data path together with the ingress buffers. The region was not
kept.

Write data kept on each side
----------------------------

A second trial changed the RTL so that each side's banks took their write data
from their own copy of the two head registers, loaded only for a write to that
side, so that the placer could keep each copy by its channel. Placed the same way
and routed without extra iterations, it overflowed by 76,265, more than b00d565,
and the overflow still sat over the inner banks. The change was not kept. The same
placement routed with the M6 and M7 reduction lowered from 0.25 to 0.10 overflowed
by 46,942, so part of the demand over the inner banks is met once M6 is counted at
its full capacity there. Neither setting is in the flow yet.

Where the crossing nets come from
---------------------------------

To see what the inner banks carry, we counted on the placed b00d565 database
the nets whose pins lie on both sides of a north-south line through the
middle of each inner bank, and among them those with every pin north of
y = 52 um, which have no way round the banks but over them. For a sample of
these we traced the start and end registers through the netlist:

::

    line through            crossing   all pins in the bank rows
    west inner bank, x=92     1,372        980
    east inner bank, x=235    2,771      1,577

Over one bank row pair the router counts about 990 tracks on M6 at the
0.25 reduction. On the west side the crossing nets were the write data from
``u_bank_sched`` to the banks (about 500) and the read data from the banks to
``u_fill`` and ``u_wakeup`` (about 370). On the east side the write data
accounted for about 480 and the read data for about 220, and the rest (about
700) came from slot-state, fill and free-pick logic that the placer had put
into the east channel (233, 286 and 140 registers), wired back to the centre
column.

Channel keep-outs and write data in the south band
--------------------------------------------------

Commit 098328a changes the global placement stage in two ways:

- Each bank channel keeps a placement keep-out in its middle, over the height
  of both bank rows, which leaves an 8 um strip along each bank edge for the
  banks' write selects, access registers and buffers. The taps that fall under
  the keep-outs are removed before legalisation, since those sites leave the
  rows. The density target goes from 0.50 to 0.62, because the keep-outs take
  about 4,500 um2.
- The 512 write data registers (``channel_data0`` and ``channel_data1``) are
  placed in an array in the south band, 56 um wide between y = 14 and 36 um,
  midway between the two channels, and held there during global placement
  only.

The trial placed the b00d565 netlist with 7 threads. The first legalisation
stopped on the 350 taps under the keep-outs (``DPL-0004``, placed in rows
check failed), which is why the stage now removes them. Placed, it has 94,429
cells at 51.0% utilisation and ``core_clk`` WNS -79.8 ps (TNS -2.04 ns), worst
from the write data registers to the wakeup bypass (58 endpoints). Nets with
every pin in the bank rows across the inner banks fell to 1,110 (west) and
824 (east). A tracing sample of the west ones still shows the write data
crossing, through buffers that the placer put north of the registers.

One global route with no rip-up, both at 0.25 on M2 to M5 and 0.10 on M6 and
M7:

::

    b00d565 placement               total 38,664  (M2 24,268, M4 12,138, M6 2,228)
    keep-outs and write data array  total 13,432  (M2 4,619, M3 1,867, M4 4,018,
                                                   M5 531, M6 1,956, M7 441)

The remaining overflow sits over the west inner bank between y = 60 and
110 um, and in the east channel and its mouth between y = 40 and 120 um.

Two more trials were not kept:

- The same changes with a starting utilisation of 0.45 (core 339.4 x
  169.8 um, density 0.55) met timing at placement (WNS 0.0), but its longer
  wires overflowed by 41,523 in the same route.
- The router's other global engine (``global_route -use_cugr``) on the
  b00d565 placement at the same reductions reported 55,873 of wire overflow,
  against 38,664 from the default engine.

Global route of the pass
------------------------

The placement above went through the tree stage (``runs/clock_tree.rst``) and
the global route stage of commit 098328a with 8 threads: ten rip-up rounds at
0.25 on M2 to M5 and 0.10 on M6 and M7, keeping what overflow remains. After
the first ten rounds the router dropped the double-width rule of one trunk
segment (``GRT-0273 Disabled NDR (to reduce congestion) for net:
core_clk_segment_tap_south_east_0``) and ran ten more, which ended at:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1023455        411671           40.22%             3 /  0 / 18
    M3             1350272        593047           43.92%             0 /  2 / 10
    M4             1045630        375752           35.94%             2 /  0 / 16
    M5             1162325        365249           31.42%             0 /  2 /  3
    M6             1138492        372009           32.68%             3 /  0 / 52
    M7             1220005        135844           11.13%             0 /  1 /  1
    Total          6940179       2253572           32.47%             8 /  5 / 100

On the global-route parasitics, before any repair, ``core_clk`` setup at SS was
-152.6 ps (TNS -15.8 ns), ``ret_clk`` and ``hclk`` met, and hold at FF was
-24.0 ps at 43 endpoints. The route took about 40 minutes, half of it in pin
access and the first ten rounds.

The stage's repair then ran ``repair_design`` with incremental routing. It
stayed in its first iteration for over 30 minutes at one thread, and dropped
the rule of four more trunk segments on the way. A stack sample showed it in
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::getCongestionNets``
under ``RepairDesign::makeRepeater``: each new repeater re-routed the congested
nets around it. We stopped the run, and the stage now routes, fills and
reports without repair; setup, hold and slew repair are to be an ECO stage on
the routed database.

The stage without repair (commit 6019507) routed again, to the same point
(``Global routing runtime = 00:33:03``), and then stopped at the filler:

::

    [ERROR DPL-0050] No fillers found for RVTN.
    Error: global_route.tcl, 36 DPL-0050

The fill list held only LVT fill and decap cells, while the rows carry the
RVT implant too. The list now holds both flavours, and the stage keeps the
routed database before fill (commit bfa351f). A fill of the clock-tree
database with the new list placed 148,152 cells and passed ``check_placement``.

The stage of commit bfa351f then ran through (2,637 s with 8 threads) and gave
the same route and figures: overflow 100, ``core_clk`` setup -152.6 ps (TNS
-15.8 ns) at SS, hold -24.0 ps at 43 endpoints at FF, on global-route
parasitics with no repair. The router dropped the double-width rule of three
trunk segments (``core_clk_segment_tap_south_east_0``,
``core_clk_segment_u_fill`` and ``core_clk_segment_u_slot_state_g_quarter2_middle``).
The worst path at SS:

::

    Startpoint: u_slot_state.g_quarter[1].critical_landed[0][4]$_DFF_P_
    Endpoint: u_wake_pick.pick_slot[1]$_DFF_P_
                            481.70  481.70   clock network delay (propagated)
         4   32.21  427.58  179.19  660.89 ^ ...critical_landed[0][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            413.79 1589.79   clock network delay (propagated)
                                   -152.57   slack (VIOLATED)

The launching flop drives 32 fF with a 428 ps slew, which no repair has seen
on routed wires yet, and the capture clock arrives 68 ps before the launch.
Detailed routing of this database (``flow/detail_route.tcl``, four rounds, 12
threads) first stopped at once on the router's layer flags:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers``. It was started
again at the end of this round (commit 05c53d8). Pin access took about eight
minutes, and ten minutes into its first round the router printed
``Completing 40% with 13949 violations``; the run was then stopped with the
round, so it has no result in this record.

What is left
------------

Global routing now closes to an overflow of 100, mostly on M6 (52), with the
keep-outs and the write data registers in the south band. Next come detailed
routing, a repair stage on the routed database (slew, setup and hold, which the
global-route stage no longer does), the final stage and the sign-off run.
Tracing still shows write data crossing the inner banks through buffers that
the placer put north of the registers, and the read data crossing as planned;
if detailed routing struggles over the inner banks, those are the nets to move.
