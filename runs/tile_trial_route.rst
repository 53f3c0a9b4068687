==========================
Tile trial route (run t7)
==========================

Run t7 routed the clock-tree database of run t6 (flow of commit 37a6998,
chains not stitched) with the stock routing settings on 8 threads, to learn
how the tile routes before the stitched run. It was stopped in the fourth
detailed-routing iteration to free the cores.

Global routing
==============

Global routing found no overflow in four extra iterations. Use was 44% on M2,
34% on M3, 16% on M4, 5% on M5 and 3% on M6::

  Total          1234945        278150           22.52%             0 /  0 /  0

Repair after global routing found 247 setup endpoints, worst -48.3 ps, and
ended at +25.6 ps (with the 25 ps margin) after resizing 35 cells, 26 of them
by Vt. Hold repair found 30 endpoints.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 17,088
     - 18 min
   * - 1
     - 5,341
     - 24 min
   * - 2
     - 4,613
     - 21 min

Most of the markers after iteration 1 were rechecks on M2 and M3 (2,263 and
1,708), with 606 end-of-line keep-out markers on M2. Peak memory was 14 GB.
Signal wire is 161 mm, of which 75% lies on M2 and M3, while M5 and M6 carry
5% together.

Diagnosis
=========

The lower layers carry nearly all signal wire because the global router sees
M5 and M6 reduced by the power straps every 5.4 um and leaves them almost
empty. Each detailed iteration costs about 20 minutes, so the tile would take
well over an hour to route as set up. The next run should move the long
nets up by global-route layer adjustments on M2 and M3, and route the
stitched chains, before detailed routing starts.

Run t9: stitched tile with layer adjustments
============================================

Run t9 routes the clock-tree database of run t8 (chains stitched, commit
1a42353) with global-route adjustments of 0.60 on M2, 0.45 on M3, 0.25 on M4
and 0.15 on M5 and M6, set at global routing only. Global routing again found
no overflow, and wire moved up: M4 29%, M5 12% and M6 7% used. Repair after
global routing ended at +25.1 ps setup and +10.0 ps hold.

.. list-table::
   :header-rows: 1

   * - iteration
     - t7 violations
     - t9 violations
   * - 0
     - 17,088
     - 10,522
   * - 1
     - 5,341
     - 974

Run t9 was still in detailed routing when this record was written, so its
final marker count, the GDS and the sign-off run are not recorded here.
