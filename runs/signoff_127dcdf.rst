Sign-off run of HEAD's RTL (127dcdf)
====================================

``make signoff`` of 127dcdf, with the RTL of df32034 (all three mends), on this machine
from 14:04 to 14:55 (UTC), after attempts from 09:13 on. The build folder held the run of 84d702e
(``runs/whole_run_84d702e.rst``), and make redoes a stage only when the content of its
inputs changes, so the stages from synthesis to the detailed route were taken from that
run: their scripts and inputs are the same at 127dcdf. Every stage from the slew ECO on
ran in this session. The first attempts stopped in the timing ECO, its route and the
threshold swap; each stop was mended and committed, and ``make signoff`` was started
again from the stage that changed (below). The figures in the tables are those of the
stages that the final attempt used; their times sum to 20,849 s.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its script
     - Threads
     - Time (s)
     - Result
   * - Synthesis to detailed route
     - 84d702e (same content at 127dcdf)
     - 8 and 12
     - 9,221 (run of 84d702e)
     - 0 violations after 14 rounds; extracted setup at SS -67.7 ps, hold at FF
       -20.2 ps at 1,090 endpoints
   * - Slew ECO
     - 860b3b9
     - 12
     - 502
     - 0 clock pins over 55 ps at TT, 550 signal pins over 300 ps before; 167 repeaters,
       16 driver copies, 379 nets changed; 170 signal pins over 300 ps after, on global
       routes
   * - Slew ECO's route
     - 84d702e
     - 12
     - 4,414
     - 4 sessions, three of them stopped by DRT-1231; 0 violations; 120,502 cells, 57.5%;
       extracted setup at SS -416.8 ps (TNS -43,118.3 ps), hold at FF -19.6 ps at 1,041
       endpoints
   * - Timing ECO
     - 2b8362b
     - 12
     - 645
     - 46 nets with a read-back global route that misses a pin and 65 detoured nets of
       failing paths routed again; 81 design, 15 setup and 1,021 hold cells, 73 resized,
       2,448 nets changed; 66 nets given guides over their own pins
   * - ECO route
     - 84d702e
     - 12
     - 3,048
     - 2 sessions, the first stopped by DRT-1231; 15,243, 2,659, 2,073, 396, 122, 58, 20,
       19, 19 and 0 violations in the second; 121,619 cells, 57.7%; extracted setup at SS
       -30.0 ps (TNS -275.6 ps), hold at FF met
   * - Threshold swap
     - 127dcdf
     - 8
     - about 780
     - 37 cells to their SLVT twin, 15 of them for setup and 22 for slew or capacitance;
       setup at SS +15.4 ps and hold with the shift budgets +3.0 ps on the same
       extraction; 41 pins still over a slew or capacitance limit
   * - Final, GDS
     - 84d702e
     - 8
     - the ``gds`` step took 1,117 s from the start of the threshold swap
     - GDS written
   * - Sign-off lanes
     - 127dcdf
     - 8
     - 1,902 (``signoff run``), beside the hand-off (883), the views (216), the floorplan
       rules (59) and the scan flush (88)
     - SIGNOFF FAIL; every other step passed

The detours of the slew ECO
---------------------------

The slew route left setup at SS at -416.8 ps. The worst path ran through
``place65674`` (BUFx5), whose net ``net65663`` the slew ECO had split: six of its twelve
loads went to a driver copy, and the seven pins that stayed lie within 38 x 22 um. The
global route of the slew ECO gave ``net65663`` guides from y 0 to y 161.9 um, the whole
height of the core, and its route took 521.8 um of wire against 185.7 um on the detailed
route. The load pin ``_145997_/A2`` then saw a slew of 1,268.5 ps and 423.6 ps of wire
delay.

The incremental global route on a routed database counts the wiring of every net that
it does not route against its capacity: its congestion report for the slew ECO's 379
nets gave 3,790,468 tracks of resource, where the full global route gave 6,927,201
with a demand of 3,019,849. In dense areas it then sends a net far outside its pins. On
the slew ECO's database 140 nets have guides more than 40 um outside the box of their
pins, against 112 on the full global route, whose worst reaches 46.1 um; the slew ECO's
worst reach 128.1 um, and ``_065071_``, the net of the run of 84d702e's worst path,
reaches 75.3 um. A trial slew ECO with no rip-up rounds in its global route (a scratch
session on the same database) gave the same congestion report, so the rounds are not
the cause.

The timing ECO now finds, on the extraction, the nets of paths that miss setup whose
wiring reaches more than 20 um outside their pins' box (65 here), routes them again
with the nets whose read-back global route misses a pin, and estimates them from their
placement in place of the extraction. After its global route, each net to route whose
guides reach more than 20 um outside its pins' box gets guides drawn over its own pins
in the global route's shape (66 here; a net with a pin on a macro or a port keeps its
guides). On the timing ECO's database no net left to route has guides more than 20 um
outside its pins' box (read in a scratch session). The slew ECO itself is unchanged, so
its own route still takes the detours; only those on failing paths are routed again.

The attempts
------------

- ``make signoff`` of b4ea47c (from 09:13): the slew ECO, its route and the timing ECO of
  13ff527 ran (the ECO without a stop: 88 design, 30 setup and 1,023 hold cells). The
  run was stopped in the ECO's route once the slew route's worst path had been read,
  since that route kept the detoured net.
- 944d729: the timing ECO stopped with EST-0104 (inconsistent parasitics state), since
  it took a pin off each detoured net after the extraction had been read back over the
  placement estimate. 24bbb81 marks them before the estimate; it then stopped on
  ``sta::db_net_to_sta``, which this OpenROAD lacks, and af3bb84 finds the nets by name.
- af3bb84: the detoured nets got guides over the whole box of their pins on every layer.
  The ECO route went from 14,658 to 74 violations in seven rounds and then stopped in
  its first guide tile round with ``vector<bool>::_M_fill_insert`` at 34 GB, and
  ``make gds`` failed. 2b8362b draws guides one global route cell wide instead.
- 2b8362b: the ECO route ended with 0 violations, and the threshold swap stopped: the
  resizer's threshold move took ``hold68126`` from HB2xp67_ASAP7_75t_R to
  BUFx2_ASAP7_75t_SL, since the SLVT hold buffers are on the don't-use list, and the
  stage's check refused a change that is not a threshold twin. 127dcdf sets the hold
  buffers (3,287) don't-touch for the setup repair.
- 127dcdf: the run below.

Sign-off
--------

``signoff run signoff/srb.toml -j 8 --record``: **SIGNOFF FAIL**, 25 checks passed;
failed: ``rtl`` and ``clocks``; open: ``electrical``.

- ``slack``: 42 of 42 items passed; the recorded figures give setup slack +16.6 ps and hold
  slack +6.2 ps over 71,576 timed endpoints. ``corners``, ``constrained``, ``exceptions``,
  ``sdc``, ``drc``, ``lvs``, ``routing``, ``ir`` (97.3 mW), ``equiv``, ``gatesim`` (24 of
  24), ``mutants``, ``coverage`` and the rest passed.
- ``rtl`` (3 of 6): "1 of 1015 outputs differ from the RTL: ch0_ready"; "5879 of 12398
  registers' next states differ from the RTL"; "37 of 2342 macro inputs differ"; 3,960
  registers of the RTL and 2,848 of the final netlist have no partner, and 52 register
  points are undecided (the check's ``points.txt``). ``equiv`` (the final netlist against
  the synthesised one) passed 6 of 6, and the gate-level bench 24 of 24. Of the 2,155
  registers listed as differing, 2,141 are in ``u_ingress0`` (2,048 of them
  ``entry_data`` bits, with ``entry_slot``, ``entry_sector``, ``entry_marker``, the write
  pointer and ``ready_q``) and none in ``u_ingress1``, the same module on channel 1; the
  rest are 8 ``u_slot_state`` state bits, 3 in ``u_fill``'s pick, 1 in ``u_free_pick``
  and ``land_valid`` and ``land_group1``. The cause has not been found: only the check's summary, its list
  of points (counted by kind and unit) and ``signoff help logic`` were read.
- ``clocks`` (16 of 17): ``nothing fails under the pending row srb:clocks:slew/*/TT: remove
  the row``. The clock slew at TT is met, and the row was removed after this run.
- ``electrical`` (7 of 13), open under its pending row: signal slew over 0.32 ns on 35
  pins at SS (worst ``wire67956/A`` 0.9992 ns, then ``_065027__repeater/A`` 0.9296 ns),
  29 at TT and 33 at FF, in both modes. Both pins are on nets that the slew ECO
  changed and whose guides reach far outside their pins (``wire67957_split_net``
  84.7 um), on paths that meet setup, so the timing ECO left them.

The other steps of ``make signoff``: ``gds``, ``handoff``, ``open_views``, ``clock_report``,
``floorplan_rules``, ``scan_flush`` and ``xcheck`` passed. Clock report, extracted
(``runs/clock_report_127dcdf_slow.txt`` and ``_fast.txt``): core_clk insertion 317.7 /
226.6 ps and skew 48.0 / 39.6 ps at SS / FF, ret_clk 323.1 / 221.7 and 48.2 / 43.9, hclk
303.6 / 195.0 and 2.2 / 2.2; gate window 5.6 / 4.9 ps over 62 gates; 80.7% of core_clk
sinks behind regional gates.

The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept there, since
that file holds the release run's figures: cell area 16,362 um2, core 51,807.9 um2, die
53,921.1 um2, wire 1.75 m, power 97.3 mW, setup slack 0.0166 ns, hold slack 0.006214 ns,
71,576 timed endpoints, 24 exceptions over 8,674 endpoints, synthesis 110,312 cells.

Layout picture
--------------

``runs/signoff_127dcdf.png``: ``make layout_image`` of this run's GDS, every layer.
