=================================
Tile placement and the clock tree
=================================

Runs t3 to t6, RTL of commit 226b3c2, flow of commit 37a6998, 8 threads.
The picture is ``tile_placed.png``: token row slices in red, orange, green
and blue from west to east, the promotion unit in purple at the centre of
the port edge, select registers in yellow.

Run t3: placement at 51%
========================

* ``scan_en`` drove every SE pin unbuffered and showed 38 ns of slew (4,157
  slew violations). ``repair_design`` skips a net held by case analysis, so
  the placement hook lifts the case analysis for that one session. The tool
  then inserted about 400 buffers and no slew violation remained.
* ``place_pin`` centres a pin on the point it is given, and pins stood 0.2 um
  outside the die. The pin script now gives points 0.2 um inside.
* Placed utilization was 52.6%. ``CORE_UTILIZATION`` went from 51 to 55.5.

Run t4: placement and clock tree
================================

Placement gave +79.6 ps at 58.2% utilization. The worst placed path runs
from the decode stage's shift amount to the pair adder (16 cells), with an
INVx1 of fanout 19 on the shift amount.

After the tree the worst path was the root clock gate's enable, 39.3 ps
short before repair::

  op_valid -> OR3 -> u_tile_gate/u_icg/ENA

The gate sits at the clock root, about 300 ps ahead of the registers that the
port budget counts from, and its own setup is 70 ps at SS.

Run t5: clock wires on M5
=========================

The platform estimates clock wires at 51 ohm/um, against 19 on M5. With
``set_wire_rc -clock -layer M5`` before the tree the root-gate path was
7.3 ps short before repair and +1.5 ps after it. The worst path was then the
conversion stage: ``u_select/magnitude[13]``, five levels of leading-zero
count, a BUFx2 driving 44 shifter selects, eight shifter levels,
``u_convert/normalized[40]``.

Run t6: setup margin
====================

A 25 ps setup margin for repair upsized that path. The same run from the
netlist to the views repeated t6 exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - t4
     - t5
     - t6
   * - WNS before repair (ps)
     - -39.3
     - -7.3
     - n/a
   * - WNS (ps)
     - +4.6
     - +1.5
     - +29.2
   * - worst hold (ps)
     - +10.1
     - +10.0
     - +10.0 (FF), +10.6 (SS)
   * - utilization after the tree
     - 61.7%
     - 61.7%
     - 61.7%
   * - SLVT share
     - 0.2%
     - 0.2%
     - 0.2%

Clock insertion after t6 is 380 ps mean at SS (350 to 415 ps) and 218 ps at
FF (198 to 245 ps). The port registers lie within -10 and +31.5 ps of the
mean (``rst_n_q`` at +31.5 ps at SS). Hold repair added 331 buffers, mostly
on input-port paths.

Not done in these runs: scan stitching (SI is tied to D), shift-mode hold
repair, routing, IR drop and power. The views of t6 come from the clock-tree
database with estimated parasitics.
