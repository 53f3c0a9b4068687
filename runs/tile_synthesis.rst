==================================
Tile synthesis and the COLS choice
==================================

Runs t1 and t2, RTL of commit 226b3c2, flow settings of commit 37a6998.

Cell counts
===========

We counted the tile at both accepted sizes. The flow synthesizes with
``-noabc`` and an empty adder map, because ABC's generic pass turns the
prefix adders into ripple chains (387 ps short at 909 ps in a trial of the
same RTL). Without ABC's technology mapping the netlist has many more small
cells for the same logic, so we also give the count of an ABC-mapped
synthesis of the same RTL.

.. list-table::
   :header-rows: 1

   * - synthesis
     - COLS = 3
     - COLS = 4
   * - flow (``-noabc``, LVT and RVT), cells
     - 34,919
     - 44,389
   * - flow, cell area (um2)
     - 4,167
     - 5,248
   * - ABC-mapped trial, cells
     - 23,922
     - 28,985
   * - flops
     - 3,294
     - 4,102

We keep COLS = 4. On the mapped count it is the size nearest the plan's
27,000 cells, and the specification's locked planned size for the tile
(54,000 cells) is also nearest at COLS = 4. On the flow's own count COLS = 3
would be nearer. We note this as an open point, because the two ways of
counting disagree by half.

Vt mix
======

In t1 the mapper was free to use SLVT and made 29.9% of the cells SLVT,
above the specification's 28%. From t2 on synthesis maps to LVT and RVT only,
and SLVT is left to the resizer for the paths that need it. The share after
the clock tree is 0.2%.
