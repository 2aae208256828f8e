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
