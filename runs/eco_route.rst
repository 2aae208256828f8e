Timing ECO: repair on extracted parasitics and a full route
==========================================================

The first ECO run (``runs/detailed_route.rst``) repaired the routed database of
349e98a and then stopped in its detailed route with 2,176,303 violations at 30%
of the first round. These runs found why it went wrong, changed the ECO stage
and ran it again. Each run below took the routed database of 349e98a
(``5_2_detail_route.odb``) or the same database after the final stage's net
renaming, on this machine.

What the first ECO run did wrong
--------------------------------

- Its extraction was read back through a SPEF file in which 226 nets, nearly
  all of them in the clock tree, shared their name with an instance, so the
  reader left them partly annotated (``STA-1652``, 1,001 warnings on 127
  instances' pins). Its starting figures (setup at SS
  -241.0 ps, TNS -61.8 ns, hold at FF -21.9 ps at 36 endpoints) are those of
  a timer missing part of the clock wiring. With the nets renamed first, the
  same database reads -246.8 ps, TNS -95.1 ns, and hold at FF -32.4 ps at
  192 endpoints.
- Its repair ran on wire-load estimates for every net it changed
  (``EST-0027``), because the session had no parasitics source other than the
  SPEF.
- Its router read 1,229,389 guides and assigned tracks to every net, as a
  full route does, while the old wiring stayed in the database. The count of
  violations, about 150 times the full route's at the same point, fits a
  route of every net over wiring that was kept. This was not confirmed
  further.

Probes
------

Incremental route, 6 threads
   40 cells one size up, the wiring of their 104 nets destroyed, global route
   incremental (0 nets rerouted), detailed route for two rounds. Pin access
   took about 12 minutes, and the first round stopped at once:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_ingress1.entry_data\[1\]\[254\]$_DFFE_PP_/SE does not have access point

   That pin is on the scan enable's tree, which the probe had not touched.

The same with ``-no_pin_access``, 8 threads
   The router stopped in its guide processing (``DRT-0218`` "Guide is not
   connected to design", then an assertion in ``GuideProcessor::coverPins``).

Parasitics source, 4 threads, renamed routed database
   After ``global_route -start_incremental``, ``estimate_parasitics
   -global_routing`` gave a worst setup slack of -157.3 ps. Reading the
   extraction's SPEF for each corner over it gave -246.8 ps, the extracted
   figure, so the SPEF replaces the estimate for every net that it holds and
   the resizer estimates only the nets that it changes.

Shift mode, 2 threads, renamed routed database with sign-off's parasitics
   The 1,378 hold misses of the first sign-off run in shift mode end on D
   inputs on paths that are crossings in the functional mode; all three
   clock ports carry ``scan_clk`` in shift mode, so those paths are timed
   there as if synchronous. With scan_en at 1 no D input is captured, so the
   shift SDC now removes hold from them (its section "Crossings while
   shifting"). A sign-off run of ``slack`` with that SDC on the same database
   left, in shift mode, 39 output hold misses at the ret_clk and hclk ports
   (-245.6 ps at SS, -179.4 ps at FF, at ``ahb_hrdata``), 2 at scan_in at SS
   (-59.0 ps) and 197 at FF, most of them at scan inputs inside the chains
   (-57.3 ps), which the flow never repaired.

   That SDC also removed hold from the functional inputs to D inputs, on the
   same grounds. An early sign-off run on the placed database failed it
   (``constrained``: "645 ports are timed against a clock for setup, with
   hold cut"), since a clocked port keeps its hold check, so that exception
   was dropped. Without it, the shift mode asks more hold at the allocate
   inputs than the functional mode does (the probe above: up to -220 ps at
   SS and -182 ps at FF, on 107 endpoints), and the second ECO run was
   already past its repair, so it does not repair them.

Changes to the ECO stage
------------------------

- Nets named like an instance are renamed before extraction
  (``flow/routed.tcl``).
- The SLVT library joins the repair, within the specification's share.
- The nets that the repair changes are estimated from their global routes;
  every other net keeps its extracted parasitics.
- scan_en and scan_mode are freed for the design-rule repair and for hold
  repair, so that the scan enable's tree and the scan inputs are repaired.
- Hold repair also takes the shift mode's hold budget at scan_in and at the
  ret_clk and hclk outputs, counted from the core_clk register nearest the
  mean arrival of all registers. On the database above this reproduced the
  sign-off figures: -245.6 ps at SS and -180.4 ps at FF at the outputs, and
  -59.0 ps at scan_in at SS.
- Setup is repaired with a margin of 20 ps and hold with 15 ps, since the
  route that follows changes every wire.
- After the repair every signal wire is taken up and the design is routed
  again from the global routes, with the route stage's settings and up to 30
  rounds.

The second ECO run
------------------

``flow/eco.tcl`` of a0845d1 on the routed database of 349e98a, 12 threads, with
a CI dry run beside it at low priority for its first 70 minutes. The stage took
11,519 s, most of it in the detailed route. Its log was lost afterwards (a make
target rebuilt the stage over it and was stopped), so the lines below are those
read from it while it ran, and the figures come from its report.

.. code-block:: text

   [INFO RSZ-0034] Found 182 slew violations.
   [INFO RSZ-0038] Inserted 248 buffers in 182 nets.
   [INFO RSZ-0094] Found 2023 endpoints with setup violations.
          0* |  ...  |   -172.704
       final |  ...  |     20.221
   [INFO RSZ-0040] Inserted 206 buffers.
   [INFO RSZ-0051] Resized 408 instances: 9 up, 0 up match, 0 down, 399 VT
   eco: shift hold budgets from u_bank_sched.channel_data1[65]$_DFF_P_/CLK, 62.6 ps from the mean
   [INFO RSZ-0046] Found 3736 endpoints with hold violations.
           0 |  ...  | -245.623 | -8491.411 | ahb_hrdata[26]
       final |  ...  |   15.008 |     0.000 | u_wakeup.entry_data_q[0][137]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2794 hold buffers.
   eco: 248 design repair cells, 207 setup cells, 3593 hold cells, 399 resized, 8666 nets changed
   [INFO GRT-0009] rerouting 3952 nets.
   eco: wiring taken up on 98438 nets

Setup repair started from -172.7 ps once repair_design had mended the slew on
182 nets, so slew cost about 74 ps of the -246.8, and stopped at +20.2 ps, just
over its margin. Legalisation moved 4,447 cells,
none more than 17.9 um, and the global route had no overflow. The stage counts
3,593 cells added after setup repair, against the 2,794 hold buffers that the
resizer reports; the difference was not traced.

Violations after each round of the detailed route:

.. code-block:: text

   57,307  14,719  13,281  1,389  300  101  47  38  25  17  6  6  1  1  1 ...

One violation stayed to the end, a metal spacing on M2 beside the bank 5 SRAM:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_065291_ inst:g_bank\[5\].u_bank.u_sram.u_ram
   	bbox = (217.2830, 77.5980) - (217.2960, 77.6160) on Layer M2

.. list-table:: Extracted figures of the stage, both corners in one session
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells (taps, fill and decap aside)
     - 100,163
     - 104,211
   * - Cell area, utilisation
     - 13,632 um2, 52.4%
     - 13,971 um2, 53.1%
   * - SLVT share
     - 0%
     - 0.4%
   * - core_clk setup at SS, WNS and TNS
     - -246.8 ps, -95.1 ns
     - -20.7 ps, -0.38 ns
   * - ret_clk and hclk setup at SS; every clock at FF
     - met
     - met
   * - Hold at FF, WNS and endpoints
     - -32.4 ps, 192
     - met (with the shift budgets)

The repair closed setup with 20.2 ps to spare on its estimates, and the full
route took about 41 ps of it back. The final stage, in a session of its own on
the functional SDC alone, gives the same -20.7 ps (TNS -0.38 ns) and met hold at
FF.
