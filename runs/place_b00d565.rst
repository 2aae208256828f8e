Placement of commits 48667a8 and b00d565
========================================

Two netlists were placed in this round, both with 8 threads and the stages of
``flow/flow.mk``. Timing is at the slow corner with placement parasitics, ideal
clocks, 5% OCV and the specified uncertainty.

- 48667a8 has the registered picks and the registered wakeup port, on the floorplan
  of the earlier runs (bank channels of 25.1 um, placement density 0.60).
- b00d565 adds the RTL cuts listed in the plan (Timing) and was placed with the bank
  channels widened to 40.2 um, the waiter channel to 20.3 um and the density target
  lowered to 0.50, the fixes of ``runs/global_route_congestion.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48667a8
     - b00d565
   * - Synthesised cells
     - 91,439
     - 92,482
   * - Placed cells, cell area
     - 96,831, 12,836 um2
     - 94,088, 12,885 um2
   * - Core, utilisation
     - 319.6 x 159.8 um, 51.6%
     - 322.0 x 160.9 um, 51.0%
   * - SLVT
     - 0%
     - 0%
   * - core_clk WNS, TNS
     - -120.7 ps, -37.4 ns
     - -18.6 ps, -0.26 ns
   * - ret_clk, hclk
     - no failing endpoint
     - no failing endpoint

On 48667a8 the flow's report named the paths that the next RTL changes cut:

.. code-block:: text

   -120.7      1  u_counters -> u_bank_sched
   -107.4     45  u_fill -> u_fill
   -102.7    329  port wake_ready -> u_wakeup
    -72.9    265  u_counters -> u_ingress1
    -72.7    266  u_counters -> u_ingress0
    -71.6      5  u_slot_state -> g_bank[]
    -67.4     38  u_slot_state -> u_wake_pick
    -61.0      5  u_core_reset -> u_slot_state

On b00d565 three groups remain, all from ingress 0's head-select flop to the bank
addresses and the slot-state gate enables, or from the ``wake_ready`` port:

.. code-block:: text

   -18.6     13  top -> g_bank[]
   -10.4      3  top -> u_slot_state
    -5.9     17  port wake_ready -> u_wakeup

The same b00d565 RTL on the old floorplan and density placed at -39.1 ps (TNS
-0.95 ns), so the wider channels and the lower density did not cost timing here.
The picture of the b00d565 placement is ``runs/place.png``: the logic now fills the
centre column from the south band to the north edge, where the earlier placement left
the middle of the core empty.
