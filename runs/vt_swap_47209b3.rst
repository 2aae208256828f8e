Threshold swap after the ECO route
==================================

Aim: repair the last setup and slew misses of the whole run of 47209b3 at their cause,
on the routed database, without another route. The sign-off of that run's final
database left setup at SS at -35.3 ps at 28 endpoints and slew over 0.32 ns at 4 pins
(``runs/whole_run_47209b3.rst``).

Where the ECO's estimate and the extraction part
-------------------------------------------------

The ECO repaired setup to +20.3 ps on its own parasitics: the extraction of the detailed
route for every net it left alone, and an estimate from placement for every net it
changed. The extraction of its route read -29.2 ps. The worst path, from the input
``wake_ready`` to ``u_wakeup.entry_data_q[0][445]``, was timed on the final route of
that run (``5_4_eco_route.odb``) once with its extraction and once with every net
estimated from placement, in a session of 2 threads. The clock network's estimate moves
the launch and the capture alike (the input budget's reference 300.8 against 316.4 ps,
the capture clock 263.5 against 280.4 ps), so the difference lies in the data path,
630.3 ps extracted against 561.3 ps estimated:

.. list-table:: Stages of the worst path at SS, ps
   :header-rows: 1

   * - Stage
     - Extracted
     - Placement estimate
   * - ``wire38182`` (BUFx16f, 37 loads) to ``place26150/A``: wire
     - 55.2 (slew 166.7)
     - 12.8 (slew 54.3)
   * - ``place26150`` (BUFx5, 31 loads)
     - 76.5
     - 57.0
   * - wire to ``place26149/A``
     - 31.7
     - 23.6
   * - ``place26149`` (BUFx3, 28 loads)
     - 61.7
     - 64.0
   * - wire to ``_097894_/C``
     - 29.0
     - 22.4
   * - ``_097894_`` (OA211x2, the entry's data mux)
     - 98.8
     - 95.8
   * - slack
     - -29.2
     - +41.2

The net of ``wire38182`` (``net38152``) has 20.75 fF of wire in both, but in its
extraction a resistance of 6.9 kOhm summed over 190 segments. It is one of the ECO's
own nets: ``wire38182`` is not in the detailed route's extraction, so the ECO estimated
it from placement and its route then came out slower, as the whole run's record found
for the route as a whole (about 49 ps taken back). Why the router's wiring of this net
is so much more resistive than the Steiner estimate was not traced further.

The slew misses all sit on one net, ``net31343``: ``place31344`` (BUFx3, RVT) at
(215, 112) um drives 35.5 fF of wire to four loads at (219, 44) um, which see 0.3387 ns.

The stage
---------

A new stage, ``5_5_vt_swap`` (``flow/vt_swap.tcl``), runs after the ECO route and reads
its extraction. It repairs setup with the resizer's threshold move alone
(``repair_timing -setup -sequence vt_swap``, margin 15 ps, since the sign-off counts the
input budgets from a register whose clock arrives 7.8 ps after the mean that the flow's
SDC counts from) and gives the driver of every net over a slew or capacitance limit its
SLVT twin. An SLVT twin has the same outline and pins, so no wire changes and the
extraction stays valid; the stage checks that every change is such a twin and that
every signal net keeps its wire. The final stage now takes its database.

On the final route of 47209b3 (the ECO stages of that run; the ECO's stamp was rewritten
by hand for c9b9904, which changed only a comment of ``flow/eco.tcl``), at 8 threads,
814 s:

.. code-block:: text

   vt swap: setup at SS -29.2 ps, 4 pins over a slew or capacitance limit, extracted
   vt swap: place31344 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_SL for _144208_/B
   vt swap: 29 swaps written, 105573 signal nets with wires before and after
   vt swap: 29 cells swapped, 1 for limits; setup at SS 17.1 ps, hold with the shift budgets 6.8 ps, 0 pins over a limit

The resizer swapped 28 cells: the 26 OA211x2 data muxes of entry 0 that the tree's last
level drives (RVT to SLVT), ``place26149`` and ``place26150`` (LVT to SLVT), and an
AND4x1 and an AOI22x1 on other paths. The SLVT share stays at 1.5% of the cells.

.. list-table:: Before and after, flow extraction of the ECO route, ps
   :header-rows: 1

   * - Figure
     - Before
     - After the swap
   * - Setup at SS, core_clk
     - -29.2 (TNS -546.7)
     - +17.1
   * - Hold with the shift budgets, both corners
     - +6.8
     - +6.8
   * - Pins over a slew or capacitance limit
     - 4 (worst 0.3387 ns)
     - 0

The first try lost wires
------------------------

The stage first made the swaps in the tool's own database (e3c7389). The resizer's
callbacks on a swap need the global router started (without it the session stopped
with signal 11 in ``grt::GlobalRouter::addDirtyNet``), and the router then took up the
wiring of every net on a swapped cell. The output had 87 nets without wires; the final
stage's extraction skipped them and its figures read clean. The view opener's netlist
check caught it:

.. code-block:: text

   Error: open_timing.tcl, 151 open timing: 87 drivers with loads and 0 drivers in part
   without parasitics in srb_slow.spef

The sign-off run on that database was stopped. The stage now decides and times the
swaps in the tool's database and makes them on a second copy of the routed database,
read with odb alone, which no router watches (cb914f1); a swap on such a copy was seen
to keep the wires of all five signal nets of ``_097894_``.

Sign-off of the final database
------------------------------

The final stage, the GDS, the views and their opening then ran on the swapped database
(cb914f1, 8 threads). The view opener's netlist check passed (every driver with a load
annotated; setup at SS +17.1 ps, hold at FF +6.2 ps in OpenSTA with each corner's SPEF);
the models in a parent gave the same figures as before (setup 49.6 ps at SS, hold 39.9
ps at FF). The clock report's figures are line for line those of
``runs/clock_report_final_47209b3.txt`` (no clock cell was swapped), PASS at both corners.
The own checks of ``make signoff`` passed on the final database: floorplan rules (84 s),
scan flush through all 16 chains (111 s) and the four-state check.

The first whole sign-off (2,754 s) failed only on the pending rows of slack and
electrical, under which nothing failed any more. With the two rows removed, the whole
sign-off was run again on the same database (8 jobs, 2,836 s):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed    (VDD 0.78%, VSS 1.39%)
   figures: ... power_mw=85.02 ... setup_slack_ns=0.015829 hold_slack_ns=0.006687 ...
   SIGNOFF PASS srb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +15.8 ps (``wake_ready`` to ``u_wakeup.entry_data_q[0][309]``), hold +6.7
ps, the worst slew 0.3153 ns at SS against 0.32. This database's routes are those of the
whole run of 47209b3; it is not yet one ``make signoff`` from an empty build folder.

What was not finished
---------------------

- A whole run from an empty build folder was started at 16bcd68 (its checkout moved to
  cb914f1 during detailed routing, before any changed stage). Synthesis to global route
  took 4,654 s with the runs above beside it and gave the figures of 47209b3; detailed
  routing gave the same counts in rounds 0 and 1 (58,814 and 14,424). It was stopped in
  round 2, since it could not end within the session.
- The sign-off script now runs sign-off, the views and the own checks side by side
  (687977a). It was started once on this build and stopped soon after its lanes began;
  it has not run to its end.
