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

What is left
------------

The overflow over the inner banks is the open fault of the floorplan. The causes
we see are the read data from each channel to the wakeup and fill logic in the
centre column, and logic of every kind filling the centre column up to the north
edge. The next trials are to give the read select's outputs their own registers
in the south band below each channel, to keep the centre column for the slot state
and the picks, and to count M6 and M7 with a smaller reduction than the lower
layers.
