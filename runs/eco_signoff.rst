Sign-off after the timing ECO
=============================

The whole sign-off, ``signoff run signoff/srb.toml -j 12 --record``, on the final
database of the second ECO run (``runs/eco_route.rst``): the b00d565 RTL, placed
by the flow of 098328a, routed by that of 349e98a, then repaired and routed again
by the ECO stage of a0845d1, with the final stage and the GDS of the same commit.
Both modes, at SS, TT and FF, with extracted parasitics. The project's own
checks ran on the same database beside it.

Verdict
-------

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, placement, grid, equiv,
         mutants, gatesim, lvs, crossings, macros, rtl, power, drc, corners,
         parasitics, ir, exceptions, constrained, clocks, sdc
   N/A   frozen (nothing frozen), rebuilt (no view listed), antenna (no rules in the kit)
   FAIL  routing, slack, electrical
   N/A   levels, faults, record (15 figures written to runs/signoff.csv)
   SIGNOFF FAIL srb (not signed off): 25 passed; failed: routing, slack, electrical

   FAIL  routing      5 of 6 items passed
     fail rules/Metal_Spacing/M2: 1: _065291_ and inst:g_bank[5].u_bank.u_sram.u_ram at 217.289 77.607 um

The routing failure is the one violation that the ECO's route left. The run
took 4,976 s on 12 jobs, most of it in the SDC audits of the slow corner and
in the routing check's tiles.

Timing and electrical misses
----------------------------

.. code-block:: text

   FAIL  slack        37 of 42 items passed
     fail setup/func/SS: -0.020732 ns, u_wake_pick.pick_grant[100]$_SDFF_PN0_/QN to
          u_wake_pick.pick_count[2]$_DFF_P_/D; 42 of 30424 endpoints miss, by 0.3066 ns in all
     fail output_hold/shift/SS: -0.23495 ns, u_ahb_regs.bridge_wdata[5]$_DFFE_PP_/QN to scan_out[10];
          1 of 1031 endpoints miss
     fail output_hold/shift/TT: -0.19596 ns, the same path
     fail output_hold/shift/FF: -0.17212 ns, the same path
     fail hold/shift/FF: -0.010517 ns, alloc_token[5] to u_alloc_port.request_token[5]$_DFFE_PP_/D;
          35 of 30406 endpoints miss, by 0.1922 ns in all
   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 75 pins over; worst _107466_/A2 0.3735 ns (at most 0.32)
     fail slew/func/TT: 60 pins over; worst _107466_/A2 0.3456 ns
     fail slew/func/FF: 160 pins over; worst u_wakeup.entry_tokens_q[0][62]$_DFFE_PP_/SE 0.3603 ns
     (the shift mode gives the same three)

Against the first sign-off run on the routed database before the ECO
(``runs/first_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO
   * - Setup, func, SS
     - -241.0 ps, 1,851 endpoints
     - -20.7 ps, 42 endpoints (TNS -0.31 ns)
   * - Hold, func, FF
     - -21.9 ps, 36 endpoints
     - met
   * - Hold, shift
     - -309.2 ps at SS, 1,378 endpoints
     - met at SS and TT; -10.5 ps at FF, 35 endpoints at the allocate inputs
   * - Output hold, shift
     - -182 ps at ``ahb_hrdata``
     - -235.0 ps at SS, one endpoint (``scan_out[10]``)
   * - Output setup, func, ``alloc_ready``
     - -71.7 ps
     - met
   * - Slew at SS
     - 741 pins, worst 0.742 ns
     - 75 pins, worst 0.374 ns
   * - Power, IR drop
     - 82.0 mW, 2.22%
     - 82.2 mW; VDD 0.85% (5.98 mV), VSS 2.21% (15.4 mV)

Diagnosis
---------

- Setup: the 42 endpoints are in the wake pick, as before. The ECO's repair
  left +20.2 ps on its estimates, and the full route took about 41 ps back. A
  second repair round on the routed database, with SLVT at 0.4% of the cells
  so far, has room to close it.
- ``scan_out[10]``: the tail of the hclk chain reaches the port through its
  scan port gate and the port buffer. The ECO's hold repair had that output's
  shift budget and still left it; why was not traced.
- Allocate inputs in shift mode at FF: the ECO did not give them the shift
  mode's budget (see ``runs/eco_route.rst``), and they miss by 10.5 ps at most.
- Slew: the repair saw the nets it changed through global-route estimates, and
  the route that followed left 75 pins at SS over the limit, most by under
  50 ps.

Project's own checks on the same database
-----------------------------------------

- Clock report (``make clock_report``, one session a corner, extracted): SS /
  FF, core_clk insertion 516.8 / 356.4 ps and skew 83.5 / 81.1 ps (misses against
  350 and 80), trunk arrivals at the 17 regional gates within 54.3 / 46.4 ps
  (miss against 20), ret_clk 173.7 / 109.9 and 23.6 / 16.3 ps, hclk 63.9 / 38.8
  and 4.6 / 4.1 ps, 77.0% of core_clk sinks behind regional gates. The west
  gates (banks 0, 2, 4, 6 and both ingress buffers) see the trunk at 218 to
  226 ps at SS and the east ones at 243 to 272 ps; at the tree stage the
  window was 15.3 ps.
- Floorplan, pin and scan rules: pass, utilisation 53.4% with fill and decap
  aside. The script first counted the fill cells (88.0%) and failed; it now
  leaves them out.
- Scan shift simulation: all 16 chains flush.
- Final stage: SLVT 0.4% of 104,211 cells, utilisation 53.1%.
- Hand-off views: the timing model, SPEF and abstract were written for the slow
  and the fast corner, each in a session of its own.
