Global routes read back after detailed routing
==============================================

On the detailed route of the whole run of 47209b3, a session that reads the global
routes back from the database (``global_route -start_incremental``, as the ECO and the
threshold swap do) and estimates parasitics from them warns on 19 nets, while the same
read-back of the global route stage's own database warns on none (run record "Whole run
of 47209b3", section Global routes read back from the routed database):

.. code-block:: text

   [WARNING EST-0026] Missing route to pin _153739_/A1 in net _004563_.

This record finds the cause. It ran on the databases of that run in the build folder,
beside the release run: the read-back sessions one at a time at 2 threads, and the trial
of the cause fix at 8. The flow was not changed.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - EST-0026 nets
   * - Read-back of the detailed route (``5_2_detail_route.odb``): the flow's stage
       loader, ``global_route -start_incremental``, ``estimate_parasitics -global_routing``
     - 2 min 15 s, 2.75 GB
     - 19, each warned once for each corner
   * - The same read-back of the global route (``5_1_global_route.odb``)
     - 2 min 17 s, 2.44 GB
     - 0
   * - Python odb comparison of the two databases: guides, instances, pin access
     - 40 s
     -
   * - Python odb comparison of the 19 instances in ``5_1_0_global_route.odb`` (before the
       repair session) and ``5_1_global_route.odb``
     - under a minute
     -
   * - Read-back of the detailed route with the global route's access points put back on
       all 1,613 changed pins, in the session only
     - 2 min 14 s
     - 0
   * - The same with the access points put back on the 19 warned pins only
     - 2 min 33 s
     - 0

What differs
------------

- Guides: all 105,157 nets have the same guides in both databases (layer, via layer,
  box and flags). The detailed router logs ``[INFO DRT-0245] skipped writing guide
  updates to database.``
- Instances: none differs in place, orientation or master.
- Pin access: 1,613 signal pins have another preferred access point in the detailed
  route's database. 504 are on the 252 cells that the global route stage's repair added,
  which had none before; 1,080 are on cells that the repair session's legalisation
  moved; 29 are on cells that did not move.
- The 19 warned pins all have a new access point, and each new point lies in the next
  global routing cell (570 database units). For example ``_153739_/A1`` (AOI21x1,
  access index 3 to 2) moved from cell (299, 5) to (300, 5), and the net's M1 and M2
  guides in that row cover only cell 299; ``input33905/A`` (``alloc_token[10]``) moved
  from (280, 3) to (279, 3), and ``output34578/Y`` (``fill_data[148]``) from (436, 6) to
  (435, 6).
- All 19 instances were moved by the repair session's legalisation, six of them flipped
  between R0 and MX. In the global route's database they still carry the pin access
  index and points that they had before it.

Cause
-----

The global route stage computes pin access (``pin_access``) before its first route, in
``flow/global_route.tcl``. The repair session (``flow/global_route_repair.tcl``) then
adds and moves cells, legalises them with ``detailed_placement`` and routes again with
``global_route -end_incremental``, without computing pin access again. The incremental
route therefore builds the guides of the moved cells' nets around access points from
before the move. The detailed router computes pin access anew for those instances and
writes the new points to the database (``io::Writer::updateDb`` and
``updateDbAccessPoints`` in the OpenROAD source, ``src/drt/src/io/io.cpp``; the version
read may differ from the installed build), but not the guides. A read-back places each
pin at the routing cell of its preferred access point
(``GlobalRouter::findPinAccessPointPositions``), and where that point moved into a cell
that the net's guides do not reach, the parasitic estimate finds no route to the pin.

The source read has a fallback that tries a pin's other access points
(``ensurePinsPositions``); why it does not rescue these 19 pins was not found. A check
that counted the moved points whose new cell has no M1 or M2 guide predicts 252 pins,
not 19, so the exact condition is not known either. The detailed route of 11f3c2c,
whose global route ran in one session, had no such net; its databases are no longer in
the build folder and were not read.

Trial of the cause fix
----------------------

The repair session was run again on the global route of 47209b3, at the flow's 8
threads, from a copy of ``flow/global_route_repair.tcl`` with ``pin_access`` added after
``detailed_placement`` and ``check_placement`` and before ``global_route
-end_incremental``. The release run's detailed route ran beside it at 12 threads, so its
time is not that of a quiet machine.

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:13:52, elapsed time = 00:09:42, memory = 3194.09 (MB), peak = 3315.06 (MB)

The repair added the same 221 and 31 cells and reported the same setup figures as the
stage of 47209b3. A Python odb comparison of the preferred access points on every signal
pin against the detailed route's database:

.. list-table::
   :header-rows: 1

   * - Global route database
     - Signal pins compared
     - Preferred access point differs from the detailed route's
     - Of the 19 warned pins
   * - stage of 47209b3
     - 368,542
     - 1,613
     - 19
   * - trial with ``pin_access`` after the legalisation
     - 368,542
     - 0
     - 0

With the fix the incremental route builds its guides on the access points that the
detailed router later keeps. No detailed route was run on the trial's database, so its
effect on the detailed route's violations and on the 47 ps that it loses against the
global route's estimate is not known. The fix costs about ten minutes of pin access over
all 107,334 instances in that session.

What follows
------------

Putting the global route's access points back on the pins in a session that reads the
routes back takes the count to 0 without a change to any wire or guide. The cause fix in
the flow is ``pin_access`` after the repair session's legalisation and before its
incremental route, so that the guides and the detailed route start from the same access
points (trial above). Neither is in the flow, since release 1.0 was built without them,
and neither has been through a detailed route. The ECO estimates the nets that it changes
from placement, and release 1.0 was built that way. Whether stale access
points also cost the detailed route any of the 47 ps that it loses against the global
route's estimate is not known.
