Routing the SLVT clock tree
===========================

The flow of 4a5a5f9 routed the clock-tree database kept in
``runs/clock_tree_slvt.rst``, with global routing on 8 threads and detailed
routing on 12.

Global route
------------

Ten rip-up rounds left 97 of overflow, against 100 in the first pass, most of it
on M6 (60). The router dropped the trunk's double rule on two nets to ease
congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_spine
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_segment_u_slot_state_g_quarter1_net

The stage took 2,421 s. On global-route parasitics, with no repair, setup at SS
is -232.7 ps (TNS -17.8 ns), against -152.6 ps (TNS -15.8 ns) in the first pass,
and hold at FF -21.4 ps at 171 endpoints (-24.0 ps at 43). The worst path runs
from a slot quarter's ``critical_landed`` register, whose output drives 34.9 fF at a
slew of 461 ps, into the wake pick. It starts 60 ps later than it is captured
(416.7 against 356.2 ps of clock latency), because slot quarter 1 is the latest
regional gate and the wake pick hangs on an ungated tap. The stage repairs
nothing, so the slew and the skew are left to the ECO, whose trunk balance
brings the taps to within 10 ps of the latest target.
