=============
Top placement
=============

Runs p1 to p6 placed the top on the tile's views of run t6 (139.602 x
69.801 um), with the top flow of commit 5b96347 on 4 threads. The picture is
``top_placed.png``, a routing-congestion estimate over the floorplan: the
strip with the nine memories along the north edge, the eight tiles below in
two rows of four.

Floorplan
=========

* Die 565.008 x 197.640 um. The strip is 47.79 um high, set by the 42 um scale
  banks.
* Tile columns stand 2.19 um apart (the rows' keep-out only) and the tile rows
  9.85 um apart, inside the specification's 10 um.
* Each weight buffer stands above its tile column (MY in columns 0 and 1, R0
  in columns 2 and 3, pins towards the centre), the column scale banks between
  tile columns 0-1 and 2-3, the activation buffers and the token scale bank at
  the centre.
* M8 and M9 straps 1.6 um wide feed M7 straps every 10.8 um, which join each
  tile's M6 straps and the strip's M5/M6 pairs.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS
     - hold, ideal clock (ps)
     - cells
     - what it showed
   * - p1
     - +14.5
     - 0
     - -20.2
     - 15,351
     - end caps in 0.37 um row slivers between the tiles
   * - p2
     - +7.3
     - 0
     - -19.9
     - 12,155
     - VSS rails 9 nm outside the die
   * - p3
     - +11.8
     - 0
     - -20.2
     - 12,145
     - seven slew misses, up to 354 ps against 320
   * - p4
     - -15.7
     - -25.0
     - -20.0
     - 12,147
     - slews clean, feeder flags short
   * - p5
     - -6.2
     - -6.2
     - -20.3
     - 12,146
     - legalisation undid the setup repair
   * - p6
     - +4.7
     - 0
     - -20.3
     - 12,146
     - legalise first, then repair setup

Causes and fixes
================

* Tile origins were put on the 0.048 um M5 track grid, which removed the row
  slivers of p1, and the core was inset one row at the north and south edges
  for p2's rails.
* The worst path runs from the feeder's valid flag to ``op_valid`` of all
  eight tiles, up to about 330 um, into the tile's 143 ps input setup. The
  far-row repeaters failed legalisation until detailed placement was allowed
  to move cells 40 um. From p6 on, the placement hook legalises first and
  repairs setup after it.
* The worst endpoint of p6 is ``res_data[125]`` (+4.7 ps): the drain's output
  registers are pulled towards the far lanes.

Open
====

* A congestion estimate of p3 shows 1,212 overflows on M3, while M7 is 3.4%
  used: the global router sends the far row's buses through the gaps between
  the tiles instead of over the near row on M7.
* The hold figure uses ideal clocks. A trial of the clock tree on a copy of p3
  is described in the specification's clock latency section.
* The 16 tile scan outputs were unconstrained until the tile's chains were
  stitched (commit 1a42353).
* IR drop and power were not run.
