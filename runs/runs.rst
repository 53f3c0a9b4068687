====
Runs
====

Every run that decided something, newest last. Slack is at SS (0.63 V,
100 C) with 5% OCV and the specification's 27 ps setup and 8 ps hold
uncertainty. Placement slack uses ideal clocks. Figures that rest on the fake
memories' typical-only view are estimates. Each run names the commit of the
sources it read.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 8 6 8 8 8 8 10 8

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - t1
     - tile
     - synthesis, SLVT allowed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,755
     - 5,074
     - `tile_synthesis`_
   * - t2
     - tile
     - synthesis, no SLVT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,755
     - 5,066
     - `tile_synthesis`_
   * - t3
     - tile
     - placement at 51%
     - +57.7
     - 0
     - +21.8
     - 0.104 (GPL)
     - n/a
     - 42,343
     - 5,363
     - `tile_placement`_
   * - t4
     - tile
     - clock tree
     - +4.6
     - 0
     - +10.1
     - n/a
     - n/a
     - 43,994
     - 5,781
     - `tile_placement`_
   * - t5
     - tile
     - clock tree, M5 clock RC
     - +1.5
     - 0
     - +10.0
     - n/a
     - n/a
     - 43,965
     - 5,778
     - `tile_placement`_
   * - t6
     - tile
     - clock tree, 25 ps margin
     - +29.2
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - 43,965
     - 5,778
     - `tile_placement`_

   * - t7
     - tile
     - detailed route, iteration 3 of t6's database (stopped)
     - +25.6 (global route)
     - 0
     - n/a
     - 0 (GRT)
     - 4,613 (iteration 2)
     - 44,171
     - n/a
     - `tile_trial_route`_

   * - p6
     - top
     - placement
     - +4.7
     - 0
     - -20.3 (ideal clock)
     - n/a
     - n/a
     - 12,146
     - 1,149 (cells)
     - `top_placement`_
   * - t8
     - tile
     - clock tree, chains stitched
     - +27.1
     - 0
     - +9.9
     - n/a
     - n/a
     - n/a
     - n/a
     - this table
   * - t9
     - tile
     - detailed route of t8 with layer adjustments (stopped at the end of a session)
     - +25.1 (global route)
     - 0
     - +10.0
     - 0 (GRT)
     - 974 (iteration 1)
     - n/a
     - n/a
     - `tile_trial_route`_
   * - t10
     - tile
     - GDS, ECO and sign-off (commit de85d96 and later)
     - +15.6 (ECO), -2.3 before
     - 0
     - +5.1 (FF)
     - 0 (GRT)
     - 0 (router), 0 (sign-off)
     - 44,119 placed
     - 5,729 (cells)
     - `tile_route`_
   * - p7
     - top
     - clock tree on the placed tile's views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p8
     - top
     - clock tree, RVT tree (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p9
     - top
     - clock tree, LVT tree, HB cells
     - -377 (scan_en)
     - n/a
     - -17.8
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p10
     - top
     - global route (failed)
     - -44.5 (clock tree)
     - n/a
     - -3.4
     - 28,718
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p11
     - top
     - global route, far-row buffers (stopped)
     - -15.5 (clock tree)
     - n/a
     - -0.8
     - 23,907
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p12
     - top
     - global route on the routed tile's views (stopped in repair)
     - -15.5 (clock tree)
     - n/a
     - -0.8
     - 23,907
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - t11
     - tile
     - global route, ports over 55 um (not kept)
     - +15.5
     - 0
     - +10.0
     - 0
     - n/a
     - n/a
     - n/a
     - `tile_route`_
   * - p13
     - top
     - global route on t11's views (11,159 after ten extra iterations)
     - -57.9 (clock tree)
     - n/a
     - +4.4
     - not finished
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - t12
     - tile
     - GDS and sign-off, M5 straps every 2.7 um (commit b87ac40)
     - +27.0 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,068 routed
     - 5,722 (cells)
     - `tile_route`_
   * - p14
     - top
     - global and detailed route on t10's views, M8 as global routing's top layer (stopped in detailed route)
     - -22.4 (global route)
     - n/a
     - n/a
     - 0
     - 1,900 (iteration 1)
     - n/a
     - n/a
     - `top_route`_
   * - p15
     - top
     - clock tree only, tile pins trimmed at both corners
     - +0.04 (clock tree)
     - n/a
     - -2.6 (before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_route`_
   * - p16
     - top
     - GDS and sign-off on t12's views (commit ca5e06a)
     - +3.7 (flow), met (sign-off)
     - 0
     - -6.2 at FF (sign-off)
     - 0
     - 0 (router)
     - 10,444 routed
     - 83,499 (cells and macros)
     - `top_route`_
   * - t13
     - tile
     - GDS and sign-off, slew repaired again after global routing's timing repair (commit b58ed63)
     - +26.7 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,084 routed
     - 5,724 (cells)
     - `tile_route`_
   * - p17
     - top
     - detailed route on t13's views, clock branches aligned, grid at 2.7 um (commits b58ed63, 3111985; stopped)
     - +0.3 (global route)
     - 0
     - +20.0 (global route)
     - 0
     - 128 (router, stalled)
     - n/a
     - n/a
     - `top_route`_
   * - p18
     - top
     - GDS with the M6 pattern moved off the tile pin edges (commit 610fb6b); partial sign-off
     - -4.2
     - -4.2
     - -13.6 (FF)
     - 0
     - 0 (router)
     - n/a
     - n/a
     - `top_route`_
   * - t14
     - tile
     - slew ECO on t13's routed database, split of two scan-enable nets (not kept in the project)
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped (DRT-1231)
     - n/a
     - n/a
     - `tile_route`_
   * - p18e
     - top
     - p18 after the routed-database ECO (commit 6ab50c5); full sign-off
     - +6.3 (sign-off)
     - 0
     - -0.8 at FF (sign-off)
     - 0
     - 0 (router)
     - 11,778 routed
     - 1,753 (standard cells, sign-off)
     - `top_route`_
   * - t15
     - tile
     - GDS and sign-off, scan-enable nets split by place (commit f27465e)
     - +14.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,256 routed
     - 5,745 (cells)
     - `tile_route`_
   * - t16
     - tile
     - t15 rebuilt from an empty build (commit 18bcf39); sign-off
     - +14.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,256 routed
     - 5,745 (cells)
     - `tile_route`_
   * - p19
     - top
     - detailed route on t15's views (commit 749a536); ECO attempts, build lost
     - +0.2 (global route)
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
     - `top_route`_
   * - p20
     - top
     - p19 rebuilt from an empty build on t16's views, ECO of 63c3899 (commit 18bcf39); sign-off of slack, clocks, electrical and levels
     - +11.5 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 (router)
     - n/a
     - n/a
     - `top_route`_
   * - p21
     - top
     - p20 with the slew swap (commit f43af0a); ``make signoff`` at 5171ba9, SIGNOFF PASS on views without an input slew limit
     - +11.5 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 11,474 placed
     - 1,727 (cells)
     - `top_route`_
   * - p22
     - top
     - rebuilt from synthesis on tile views with the input limit (f2d2d91, swap of d97f31c); sign-off fails clocks (49.3 ps) and electrical (2 pins)
     - +9.5 (sign-off)
     - 0
     - +2.9 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 12,489 placed
     - 1,836 (cells)
     - `top_route`_
   * - p23
     - top
     - p22's route with the ECO's three clock levels and the load-judged swap (948b129); sign-off passes clocks (41.5 ps), 3 slew pins open
     - +8.1 (sign-off)
     - 0
     - +0.2 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 12,512 placed
     - 1,841 (cells)
     - `top_route`_
   * - p24
     - top
     - p23's route with register outputs buffered by the ECO (d33617a); quick sign-off: electrical open on one pin (324.3 ps), the rest of its timing groups passed
     - +6.0 (sign-off)
     - 0
     - +2.3 at FF (sign-off)
     - 0
     - 0 (router)
     - n/a
     - n/a
     - `top_route`_
   * - p25
     - top
     - p24's route with hold margin at tile and memory clock pins, repair to 30% under the slew limit (659c7da) and the setup swap (ad0fafd); SIGNOFF PASS pechora_mme, 29 checks; own flat timing fails at SS (-9.8 ps)
     - +7.9 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 12,828 placed
     - 1,876 (cells)
     - `top_route`_
   * - p26
     - top
     - p25's placement with a BUFx12f at each tile clk pin and the ECO's margins of b8c5ac2, from the clock tree on; sign-off figures recorded, electrical open on one pin (its log did not survive)
     - +14.6 (sign-off)
     - 0
     - +6.7 at FF (sign-off)
     - 0
     - 0 (router)
     - 12,401 placed
     - 1,843 (cells)
     - `top_route`_
   * - t17
     - tile
     - t16 rebuilt from an empty build by ``make signoff`` (836a155); SIGNOFF PASS pechora_tile, 26 checks
     - +14.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,256 routed
     - 5,745 (cells)
     - `tile_route`_
   * - p27
     - top
     - ``make -j4 signoff`` from an empty build at 836a155 in 170 min, on t17; repeated p26; SIGNOFF OPEN pechora_mme, 28 checks, electrical open (383.6 ps); own flat timing fails (SS -2.1 ps, FF hold -2.4 ps)
     - +14.6 (sign-off)
     - 0
     - +6.7 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 12,401 placed
     - 1,843 (cells)
     - `top_route`_
   * - p28
     - top
     - p27 with the slew split stage (7fbbd2c), ``make -j4 signoff`` in 81 min; SIGNOFF PASS pechora_mme, 29 checks; own flat timing fails (SS -1.3 ps, FF hold -1.8 ps)
     - +13.5 (sign-off)
     - 0
     - +7.1 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 12,402 placed
     - 1,843 (cells)
     - `top_route`_
   * - t18
     - tile
     - t17 with views of setup and hold tables (16466fc); SIGNOFF PASS pechora_tile, 26 checks
     - +14.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 44,256 routed
     - 5,745 (cells)
     - `top_route`_
   * - p29
     - top
     - rebuilt on t18's views, ECO margins at the tiles' clk pins 10 and 5 ps (16466fc), 150 min; SIGNOFF FAIL pechora_mme (hold -0.9 ps at FF, clock slew 60.7 ps at TT); own flat timing passes (SS +4.5 ps, FF hold +2.9 ps)
     - +7.5 (sign-off)
     - 0
     - -0.9 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 11,889 placed
     - 1,774 (cells)
     - `top_route`_
   * - p30
     - top
     - p29 with the trim stage (68d337a): two hold buffers and a clock leaf buffer, routed alone; ``make -j4 signoff`` in 61 min; SIGNOFF PASS pechora_mme, 29 checks; own checks pass (flat SS +5.8 ps, FF hold +5.4 ps)
     - +8.8 (sign-off)
     - 0
     - +3.5 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 11,892 placed
     - 1,774 (cells)
     - `top_route`_
   * - p31
     - both
     - ``make -j4 signoff`` in a fresh clone from an empty build folder, bdf0841 through the top's route, then 5f4345e; tile and top databases through the route byte-identical to t18's and p29's, top's routed and final databases byte-identical to p32's; SIGNOFF PASS pechora_tile (25 checks) and pechora_mme (28 checks), lock and record not applicable in the clone; own checks still running at the time of writing
     - as p32
     - 0
     - as p32
     - 0
     - 0 (router), 0 (sign-off)
     - 11,892 placed
     - 1,774 (cells)
     - `top_route`_
   * - p32
     - top
     - p30's build at 5f4345e: ECO repairs read the project's SDC on the routed tree, trim adds one hold buffer (two in p29); ``make -j4 signoff``; SIGNOFF PASS pechora_mme, 30 checks, and pechora_tile, 27 checks; own checks pass (flat SS +6.7 ps, FF hold +6.3 ps)
     - +6.7 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 11,892 placed
     - 1,774 (cells)
     - `top_route`_
   * - p33
     - both
     - ``make -j4 signoff`` at a913b74 from an empty build folder on a new machine, stopped after the views; sign-off and ``make checks`` then run by hand on its databases at fc05fac (documents only); ECO and trim print p32's figures; SIGNOFF PASS pechora_tile (27 checks) and, on a second run after an unfinished tile run was moved out of the sign-off folder, pechora_mme (30 checks); own checks pass (flat SS +6.7 ps, FF hold +6.3 ps, idle 7.45%, partial 37.78%)
     - +6.7 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 11,892 placed
     - 1,774 (cells)
     - `top_route`_

.. _tile_synthesis: tile_synthesis.rst
.. _tile_trial_route: tile_trial_route.rst
.. _top_placement: top_placement.rst
.. _tile_placement: tile_placement.rst
.. _tile_route: tile_route.rst
.. _top_route: top_route.rst
