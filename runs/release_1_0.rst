Release 1.0
===========

Release 1.0 is one ``make signoff`` (``scripts/signoff.sh``) of commit e26649a from a
fresh clone with an empty build folder, started at the beginning of a session. The flow
ran at its own thread counts: 8, and 12 for detailed routing and the ECO. Beside it ran,
at times, a CI dry run of 718a797 (global placement and the tree stage), the read-back
sessions of ``runs/global_route_readback.rst`` at 2 threads and its trial of the repair
session at 8 threads (during the detailed route's pin access), and in the run's last hour, ``signoff run --release`` on its build (below).

Later commits change only documents, records and the project's own pending row, so
their build inputs (``rtl/``, ``constraints/``, ``flow/``, ``scripts/``, ``tb/``,
``signoff/srb.toml`` and the locked limits) are those of e26649a.

Stage times
-----------

Each stage's own ``elapsed`` line, in seconds. The start of the run was 12:47 and its
end 18:15 (UTC), 19,628 (5.45 hours) s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
   * - Synthesis
     - 8
     - 291
   * - Floorplan, taps, grid, scan replacement
     - 8
     - 239
   * - Global placement (the CI dry run beside it)
     - 8
     - 1,674
   * - Scan stitching, resizing, detailed placement
     - 8
     - 402
   * - Clock tree
     - 8
     - 1,052
   * - Global route, session 1
     - 8
     - 1,181
   * - Global route repair and incremental route, session 2
     - 8
     - 389
   * - Detailed route, 0 violations after 12 rounds (pin access beside the trial of
       ``runs/global_route_readback.rst``)
     - 12
     - 7,073
   * - ECO repair
     - 12
     - 550
   * - ECO route
     - 12
     - 3,050
   * - Threshold swap
     - 8
     - 624
   * - Final stage and GDS
     - 8
     - about 440 (from the files' times)
   * - Sign-off, whole (lane 1)
     - 8 jobs
     - 2,747
   * - Hand-off views, their opening and the clock report's verdict (lane 2)
     - 8
     - 1,098, 339 and under 1
   * - Floorplan rules, scan flush, four-state check (lane 3)
     - 8
     - 76, 83 and under 1

Figures by stage
----------------

Synthesis to the detailed route repeated the whole run of 47209b3 line for line: the
tree stage's log is the same but for its times, global route overflow 129 (12 horizontal
and 5 vertical at most), setup at SS -135.6 ps before and 0.0 after the global route's
repair (221 design and 31 setup cells, hold -1.6 ps at one endpoint), and detailed
routing went 58,814, 14,424, 12,788, 1,293, 255, 78, 37, 34, 19, 19, 7, 7 and 0.

.. list-table:: Setup at SS (core_clk) and hold at FF, ps
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
   * - Global route, before repair (estimated)
     - -135.6
     - 0.0
   * - Global route, after repair (estimated)
     - 0.0
     - -1.6 at 1 endpoint
   * - Detailed route, extracted
     - -47.3, TNS -1,519.3
     - -6.4 at 6 endpoints
   * - ECO, on that extraction (58 design, 25 setup and 361 hold cells, 51 resized)
     - -47.3
     - -5.7 with the shift budgets
   * - ECO route, extracted
     - -29.2, TNS -546.7 (0 routing violations, two route sessions)
     -
   * - Threshold swap
     - +17.1 (29 cells to their SLVT twins, 1 for a slew limit; hold with the shift budgets +6.8; 0 pins over a limit; 105,573 signal nets keep their wires)
     -

Sign-off
--------

Lane 1 ran the whole sign-off on the final database (8 jobs, 2,747 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 787 s
   PASS  slack        42 of 42 items passed, 804 s
   PASS  corners      11 of 11 items passed, 804 s
   PASS  power        5 of 5 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  routing      6 of 6 items passed, 2400 s
   PASS  clocks       16 of 16 items passed, 2654 s
   PASS  drc          3 of 3 items passed, 2726 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_ret_sectors_per_cycle=2 bench_critical_wakeup_cycles=10 synth_cells=92471 die_area_um2=53921 core_area_um2=51817 cell_area_um2=14012 wire_length_um=1.34e+06 power_mw=85.02 period_ns=1.176 setup_slack_ns=0.015829 hold_slack_ns=0.006687 timed_endpoints=63005 exceptions=24 excepted_endpoints=8679 max_delays_ns=1.6
   SIGNOFF PASS srb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +15.8 ps (``wake_ready`` to ``u_wakeup.entry_data_q[0][309]``), hold +6.7 ps
at FF in both modes, the worst slew 0.3153 ns at SS against 0.32, no capacitance or
routing violation, DRC and LVS pass, IR drop VDD 0.78% (5.44 mV) and VSS 1.39%
(9.75 mV), power 85.02 mW at TT on the workload, of it 42.5 mW in the macros. Of the 95
figures in the report, all but the bench's simulation time equal those of the sign-off
of the cb914f1 flow on the routes of 47209b3 (``runs/vt_swap_47209b3.rst``), and
``runs/signoff.csv`` was written again unchanged.

The sign-off's clock check gives the mean arrival at the port registers, from which the
port budgets count:

.. list-table:: Mean arrival at the port registers and the largest distance from it (ps)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk`` (1,923 registers)
     - 287.5, 18.6
     - 202.5, 14.2
   * - ``ret_clk`` (4,290)
     - 290.0, 9.1
     - 188.4, 7.6
   * - ``hclk`` (60)
     - 298.9, 1.3
     - 192.2, 1.3
   * - ``scan_clk``, shift mode (6,287)
     - 288.4, 19.7
     - 198.1, 18.3

Clock report
------------

The clock report of the final database, extracted, one corner a session, passes at both
corners, and its figures are line for line those of the final database of the cb914f1
flow on the routes of 47209b3 (no clock cell was swapped). The whole text of both
corners is in ``runs/clock_report_release_1_0_slow.txt`` and ``_fast.txt``.

.. code-block:: text

   FIGURE slow_gate_count 60
   FIGURE slow_gate_window_ps 15.6
   FIGURE slow_gate_enable_setup_worst_ps 480.5
   FIGURE slow_core_clk_gated_share_pct 77.0
   NOTE core_clk     9668     263.7     311.5   47.8
   NOTE ret_clk      4324     281.8     299.3   17.5
   NOTE hclk           73     297.7     300.3    2.6
   CLOCK REPORT PASS (slow)
   FIGURE fast_gate_window_ps 13.2
   FIGURE fast_gate_enable_hold_worst_ps 127.0
   NOTE core_clk     9668     184.9     221.0   36.1
   NOTE ret_clk      4324     183.0     196.2   13.2
   NOTE hclk           73     190.9     193.5    2.6
   CLOCK REPORT PASS (fast)

.. list-table:: Per domain, over all sinks, SS / FF (ps)
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion
     - Skew
   * - ``core_clk``
     - 9,668
     - 311.5 / 221.0
     - 47.8 / 36.1
   * - ``ret_clk``
     - 4,324
     - 299.3 / 196.2
     - 17.5 / 13.2
   * - ``hclk``
     - 73
     - 300.3 / 193.5
     - 2.6 / 2.6

The trunk arrivals at the 60 regional gate inputs lie within 15.6 ps at SS and 13.2 ps at
FF, the worst gate enable has 480.5 ps of setup at SS and 127.0 ps of hold at FF, and
77.0% of the ``core_clk`` sinks are behind regional gates.

Hand-off views and own checks
-----------------------------

``make handoff`` built the views from the final database in lane 2 (1,098 s), and
``make open_views`` (339 s) opened each once as integration would:

.. code-block:: text

   OPEN lef: macro srb 326.322 x 165.240 um, 1718 pins, pin shapes by layer M5 1716 M9 180 M8 60, supplies VDD VSS, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   OPEN lib slow: cell srb, 1748 pins
   OPEN lib fast: cell srb, 1748 pins
   OPEN parent slow: srb_slow.lib in srb_parent, 1718 pins on 61 ports, setup worst 49.6 ps at alloc_ready, hold worst 80.7 ps at u_srb/ch1_data[222]
   OPEN parent fast: srb_fast.lib in srb_parent, 1718 pins on 61 ports, setup worst 270.6 ps at alloc_ready, hold worst 39.9 ps at u_srb/ahb_haddr[5]
   OPEN netlist slow: srb.v with 257387 cells (fill included), srb_slow.spef on every driver with a load (26 without one), setup worst 17.1 ps at u_wakeup.bypass_slot_q[6]$_DFFE_PP_/D, hold worst 24.2 ps at u_slot_state.g_quarter[2].count[1][22]$_SDFFE_PN0P_/SI
   OPEN netlist fast: srb.v with 257387 cells (fill included), srb_fast.spef on every driver with a load (26 without one), setup worst 250.6 ps at alloc_ready, hold worst 6.2 ps at u_alloc_port.request_line[12]$_DFFE_PP_/D
   OPEN gds: top cell srb, 326.322 x 165.240 um, 200 cells, 43 layers

Read: the abstract and both timing models in OpenROAD; at each corner the model in a
parent and the netlist with its SPEF in OpenSTA, under the functional SDC; and the GDS's
top cell and layers in KLayout. Not read: the netlist with supply connections
(``srb_pg.v``), the shift SDC, and the models' arcs one by one against the netlist. The two SPEF files
differ only in their date line. The pin-order file is the same as the one the floorplan
rules hold the placed pins to.

Lane 3 ran the project's own checks on the final database, the GDS and the pin order as
they were:

.. code-block:: text

   check_floorplan: utilisation 53.4% (cells 14160 um2, macros 13532 um2, core 51817 um2)
   check_floorplan: PASS build/flow/base/6_final.odb, 16 chains, 11 macros, 1716 pins
   chain 14  ret_clk     865 flops  inverted  48 bits  PASS
   chain 15  ret_clk     862 flops  true      48 bits  PASS
   SCAN FLUSH PASS
   XCHECK PASS

Floorplan rules 76 s, scan flush through all 16 chains 83 s, four-state check under
1 s by the step's clock.

Release bars
------------

``signoff run signoff/srb.toml --release -j 4 --out build/signoff/release`` was started on
the same build once the GDS stood, with the project's pending list emptied as in the
records commit (its one row was the project's own clock report row). It ran from 17:52 to
19:01 (4 jobs beside the lanes, so its checks took longer than lane 1's) and passed the
release bars, the record check included (the main figures within 2% of
``runs/signoff.csv``):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out.
