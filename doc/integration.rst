=============================
Pechora-MME integration notes
=============================

Pechora-MME is delivered as one hard macro, ``pechora_mme``, with eight
``pechora_tile`` blocks and nine memories inside. Every signal pin is on the
north edge, where the macro abuts the staging buffer of the compute die. The
die holds 1,024 copies, so the notes below apply to each copy alike.


North-edge pin order
====================

The pin order is the project's own, and the abutting staging buffer is built
to it. Pins run west to east in five segments, each over the part of the
macro that uses them. Weight bits of tile column j enter above tile column j,
so they reach their weight buffer without crossing the strip. Results,
activations, credits, clock and reset sit at the centre. Each tile's two scan
chains enter and leave above its tile column. The order is kept in
``flow/pechora_mme/pin_order.txt``, which the pin script reads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Segment
     - Pins, west to east (buses in ascending bit order)
   * - above tile column 0
     - ``scan_in[8:9]``, ``scan_out[8:9]``, ``scan_in[0:1]``,
       ``scan_out[0:1]``, ``wgt_data[0:63]``
   * - above tile column 1
     - ``scan_in[10:11]``, ``scan_out[10:11]``, ``scan_in[2:3]``,
       ``scan_out[2:3]``, ``wgt_data[64:127]``
   * - centre
     - ``res_credit``, ``res_valid``, ``res_last``, ``res_data[0:127]``,
       ``err_framing``, ``act_credit``, ``act_valid``, ``act_last``,
       ``act_data[0:63]``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[16]``,
       ``scan_out[16]``, ``act_data[64:127]``, ``wgt_credit``,
       ``wgt_valid``, ``wgt_last``
   * - above tile column 2
     - ``wgt_data[128:191]``, ``scan_out[4:5]``, ``scan_in[4:5]``,
       ``scan_out[12:13]``, ``scan_in[12:13]``
   * - above tile column 3
     - ``wgt_data[192:255]``, ``scan_out[6:7]``, ``scan_in[6:7]``,
       ``scan_out[14:15]``, ``scan_in[14:15]``

There are 559 signal pins, all on M5. Exact pin positions are in the LEF.


Obligations of the partners
===========================

* The activation and weight senders and the result receiver take the same
  ``rst_n`` as the macro, in the same cycle, and clear their credits with it.
  Every stream restarts with the first beat of a pass.
* A sender presents a beat only with a credit in hand, from the cycle after
  the credit pulse. A beat without credit is dropped and raises
  ``err_framing``.
* The two input streams are independent. A sender must not hold one stream
  back until the other has been accepted.
* The result receiver grants at least 16 credits in total and takes every
  beat it has credited, since there is no ready signal.
* ``err_framing`` is sticky until the next reset and should be visible to
  the die's error reporting.
* The die lands its supply bumps on the macro's M9 straps in the pattern
  given under Power below.

The credit and framing rules in full are in the Pechora-MME interface
description.


Clocks and resets
=================

The macro has one clock, ``clk``, at 909 ps in functional mode and 10 ns in
scan shift with ``scan_en`` at 1. The Liberty models give the port timing
against the ``clk`` pin with the macro's own insertion delay inside, so the
die's tree balances to that pin.

``rst_n`` is synchronous and active low. It must be low for at least 16
cycles of a running ``clk``, and it is registered at the port with no logic in
front, so it should come from the die's reset synchronizer in the ``clk``
domain. The first credits appear 8 cycles after ``rst_n`` rises.


Power
=====

Signals route on M1 to M7 inside the macro, and M8 and M9 carry VDD and VSS
as straps over the whole block, a pair every 5.4 um. No die signal can cross
the macro. The static IR limit is 3% per rail, shared as 0.5% in the tiles
and 2.5% in the top, and the die's own drop to the straps comes on top of it.
Each memory counts 3 mW in the IR analysis.

Above M9 the kit has only the pad layer, so the die must land its supply bumps
on the M9 straps. The top's figure (1.95% in run p32) was computed with ideal
sources standing for these bumps:

* 16 um pads, each over three M9 straps of its own net (two at the west
  edge), which the analysis feeds at four points 4 um apart under the pad.
* Pads centred on strap pairs 0, 8, 16 and so on to 96, counted from the
  west (pair 0 has VSS at x = 6.0 um and VDD at 8.7 um), which is one bump
  every 43.2 um along a row.
* Rows at y = 28, 74, 120 and 166 um from the south edge, 46 um apart.
* VDD and VSS alternating along each row and from row to row, as a
  checkerboard, with VDD at the west end of the rows at y = 28 and 120 um.
  That gives 26 bumps per rail.

The macro's IR share holds for this pattern or a denser one. A coarser or
different bump map needs the IR analysis repeated with its own feed points
(``scripts/power_sources.py`` writes them into the top's sign-off
configuration).

Standard-cell power at idle, with 2 of 8 token rows filled and at full load
comes from the power-ratio script on the idle, partial and workload bench
runs at SS.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the macro with its tiles and memory abstracts
   * - LEF
     - Outline, pins, obstructions and the M8 and M9 straps
   * - Liberty, SS and FF
     - Port timing model at each corner, each written in its own session
       with no driving cell at any input. Clock-to-output arcs are tables of
       clock slew and load. Setup and hold at the data pins are tables of
       clock and data slew, measured with the 5% OCV derates and without
       clock uncertainty, which the next level adds
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints by mode (func and shift)

All views are built by ``make views`` from the routed database.

The memories are the kit's fake macros, which come with a typical-only timing
view. Their timing is derated by 10%, and every figure that rests on it (the
memory paths, hold at the memory pins, and the memory share of power and IR
drop) is an estimate.
