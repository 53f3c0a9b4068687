=========================
Pechora-MME specification
=========================

Pechora-MME computes the expert matrix products of the training accelerator.
One pass computes an 8-token by 16-column block of C = A x W over a reduction
length K = 32 G, with G groups of 32 elements (G from 1 to 256). Operands are
FP8 E4M3, and every 32-element group carries one E8M0 scale per token and one
per weight column. Results leave the engine as BF16.

The engine is hardened on ASAP7 at 1.1 GHz (909 ps) as eight identical
``pechora_tile`` blocks and a ``pechora_mme`` top level with nine memories.
The beat and lane layouts, the credit protocol and the reset cycles seen at
the ports are given in the Pechora-MME interface description. This document
covers numerics, units, memories, clocking, floorplan and budgets.


Organisation
============

The tiles stand in two tile rows of four. Tile row r serves tokens 4r to
4r+3 and tile column j serves weight columns 4j to 4j+3, so activations are
broadcast along a tile row and weights down a tile column. Each tile takes two
K elements per cycle for its 4 tokens and COLS columns.

COLS is the sizing parameter in ``pechora_pkg`` (3 and 4 accepted). This
design has COLS = 4, which gives 64 COLS = 256 multiply-accumulates per
operand beat over the engine.

The bit-exact reference is the model in ``model/``. The testbench compares the
RTL against it on every result bit.


Numerics
========

The formats follow the OCP 8-bit Floating Point Specification (OFP8), section
on the E4M3 encoding, and the OCP Microscaling Formats (MX) Specification,
version 1.0, sections on the E8M0 scale and the MXFP8 format. We depart from
them in two ways: subnormal E4M3 inputs and subnormal intermediates flush
to zero, and a NaN stays in its accumulator until the end of the pass.

Inputs
------

An E4M3 element x has sign s = x[7], exponent e = x[6:3] and mantissa
m = x[2:0].

* e = 15 and m = 7 is NaN (either sign). There is no infinity, and the largest
  magnitude is 448 (e = 15, m = 6).
* e = 0 is zero, whatever m and s.
* Otherwise the value is (8 + m) x 2^(e - 10) with sign s.

An E8M0 scale c stands for 2^(c - 127). The code 255 is NaN.

Products and group sums
-----------------------

A product of activation a and weight w is NaN when either is NaN, even when
the other is zero. Otherwise it is zero when either is zero. Otherwise its
magnitude is the integer P = (8 + ma)(8 + mw) (64 to 225) shifted left by
ea + ew - 2 (0 to 28), in units of 2^-18, with sign sa xor sw. The largest
product is below 2^36.

The group sum S is the exact sum of the 32 products of a group as a 44-bit
two's complement integer in units of 2^-18, with a NaN flag that is the OR of
the products' flags. Its magnitude is below 2^41, so it never wraps. Beat b
(0 to 15) of group g carries K elements 32g + 2b and 32g + 2b + 1.

Promotion
---------

Each group sum is promoted and added into the FP32 accumulator of its output
(token, column). The rules apply in this order:

1. The NaN flag, a token scale of 255 or a column scale of 255 gives NaN.
2. S = 0 gives +0.
3. Otherwise S is converted to FP32 with round to nearest even. The value is
   \|S\| x 2^-18, the significand is rounded to 24 bits, and a carry out of
   the rounding bumps the exponent. The result is always normal.
4. The unbiased exponent is increased by (st - 127) + (sc - 127), where st
   is the token scale and sc the column scale. Scaling is exact, so there is
   no second rounding. The biased exponent after scaling lies between -145 and
   404 and is held in 10 bits signed, so it cannot wrap. A biased exponent of
   0 or below gives zero with the sign of S. A biased exponent of 255 or above
   gives infinity with the sign of S.
5. The scaled value v is added to the accumulator, acc = RNE(acc + v). In the
   first group of a pass the accumulator is taken as +0, so a -0 from the
   first group becomes +0.

The FP32 addition follows these rules:

* Any NaN operand gives the canonical NaN 0x7FC00000, which stays in the
  accumulator for the rest of the pass.
* +inf plus -inf gives NaN. Infinity plus a finite value gives that infinity.
* An exact cancellation x + (-x) gives +0. -0 plus -0 gives -0, and -0 plus
  +0 gives +0.
* The exact sum is rounded to 24 bits (nearest even) with an unbounded
  exponent range. A biased exponent of 0 or below after rounding flushes to
  zero with the sign of the exact sum. A biased exponent of 255 or above gives
  infinity with that sign.

Result
------

The last group of a pass sends its accumulator value x to the result drain,
which rounds it to BF16 on the 32-bit pattern::

    bf = (x + 0x7FFF + ((x >> 16) & 1)) >> 16      x not NaN
    bf = 0x7FC0                                    x NaN

This rounds to nearest even and carries the largest finite values into
infinity correctly. Lanes of tokens whose mask bit is clear are +0 (0x0000)
whatever was computed.


Streams and framing
===================

All streams enter and leave on the north edge of the top. Each beat needs a
credit. The engine returns an activation or weight credit each time it frees a
buffer entry, and the result receiver grants result credits in the same way.

A pass on the activation stream is one configuration beat, G token scale beats
and 16 G operand beats. A pass on the weight stream is G column scale beats and
16 G operand beats. Beats carry no type field, because the framing follows from
the configuration beat. The last markers are checked against the sequencer's
count. A mismatch, a reserved configuration bit or a beat without credit raises
the sticky ``err_framing``. A mismatch also halts the engine until reset, so
that activations are never paired with the weights of another pass. The
framing rule is given in the interface description, section Framing rule.

Passes follow each other with no gap. The two input streams are independent,
so either may run ahead of the other by up to a buffer of 128 beats.


Tile (pechora_tile)
===================

Every tile input except ``clk`` and ``scan_en`` is registered at the tile
edge, and every output comes straight from a register. The ports stand on the
north long edge, grouped by prefix (``op_``, ``scale_``, ``res_``, ``scan_``).

.. list-table:: Tile pipeline
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - T0
     - Input registers.
   * - T1
     - Decode, 4x4 mantissa products, exponent sums, NaN and zero flags for 8
       COLS products (4 tokens, COLS columns, 2 elements).
   * - T2
     - Align each product into 36 bits, negate by sign, add the pair of each
       output slice.
   * - T3
     - Accumulate, acc = (first ? 0 : acc) + pair, in 44 bits. On the group's
       last beat the handoff register of each entry takes the sum.
   * - P1 to P10
     - Promotion, in this order: two-level registered 16:1 select of the
       handoff registers (one entry per cycle in entry order, from the cycle
       after the handoff), leading-zero count, normalize, round to FP32,
       apply the summed scale exponent with flush or overflow, FP32 add with
       the accumulator entry, round, special values, write back.

How the promotion work is split over the ten stages is set in the RTL. The
bound is that an accumulator entry is written at most 10 cycles after its
handoff entry is read.

Accumulate loop
---------------

T3 is a one-cycle loop around a 44-bit adder. The clear is folded into the
feedback by AND gating, so no multiplexer sits after the adder. The NaN flag is
kept beside the sum in the same way.

Promotion schedule
------------------

Sixteen handoff registers converge on one promotion unit, which takes one
entry per cycle and never stalls. Handoffs come at least 16 cycles apart (one
group is 16 operand beats, and a new pass adds at least two more beats), so
one set of handoff registers is enough. Entry i of the next group is read 16
or more cycles after entry i of this one, and this one's write-back comes at
most 10 cycles after its read. The accumulator therefore needs no bypass.

The scales, pass flags and row enables of the next group reach the tile while
entries 11 to 15 of the current group are still in P1 to P10. A context
register is loaded with the same enable as the handoff registers, and each
entry carries its own summed scale exponent and flags down the promotion pipe.

The tile raises ``res_valid`` for entry i of a pass's last group
TILE_RESULT_LATENCY + i cycles after the group-last beat is at its input ports
(TILE_RESULT_LATENCY = 13 in ``pechora_pkg``). Entry i is local token i / COLS
and local column i % COLS.

Empty rows and gating
---------------------

At the first beat of a pass the activation registers of rows whose enable is
clear load zero, and then hold (clock-gated) for the rest of the pass. The T1
and T2 registers of each row are gated by that row's enable. A tile whose four
rows are empty also holds its weight registers. Entries of empty rows keep
their slots in the promotion schedule and ``res_valid`` still pulses for them,
but their accumulators are not written.

A coarse clock gate at the tile's clock entry is closed by a registered busy
bit when no operands or promotions are in flight, and opened by ``op_valid`` at
the port.


Top level (pechora_mme)
=======================

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Ingress
     - Registers activation and weight beats at the ports, checks each beat
       against the credits granted and not yet used, and writes accepted beats
       into the buffers. A beat without credit is dropped.
   * - Credit counters
     - One counter of credits owed per input stream, loaded with 128 at reset
       and increased by each freed entry. It sends at most one pulse per cycle.
       A third counter holds the result credits granted by the receiver.
   * - Operand buffers
     - Activation buffers 0 and 1 hold ``act_data[64r +: 64]`` for tile row r.
       Weight buffers 0 to 3 hold ``wgt_data[64j +: 64]`` for tile column j.
       Each is a 128-entry FIFO, written and read in the same cycle, and an
       entry is never read in the cycle it is written. The last bits are kept
       in flops beside the buffers. Configuration and scale beats pass through
       the buffers in order.
   * - Sequencer
     - Reads both buffers in lockstep (the configuration beat from the
       activation buffers alone), applies the framing rule, and sends
       configuration beats to the decoder, scale beats to the scale banks and
       operand beats to the feeders. It reserves 4 COLS result credits before
       the first operand beat of a pass's last group and starts the drain's
       schedule for that pass.
   * - Scale banks
     - Bank 0 holds token scales. Banks 1 and 2 hold the column scales of tile
       columns 0 and 1 and of tile columns 2 and 3. Scale beat g writes row g.
       The sequencer reads row g when it issues the last beat of group g, so
       the scales reach the tiles with the group-last beat.
   * - Feeders
     - One register stage in the strip for both tile rows, broadcasting 64
       activation bits along each tile row and 64 weight bits down each tile
       column, with the group and pass flags, the row enables (mask bits 4r to
       4r+3) and the scales.
   * - Result drain
     - Runs a fixed schedule of 4 COLS beats per pass. It captures each tile's
       ``res_data`` when that tile's ``res_valid`` is high, rounds the eight
       values to BF16, forces +0 in lanes of empty rows from the pass's own
       mask, and sends one beat per cycle. The result path has the same
       register stages for both tile rows.
   * - Configuration decoder
     - Checks the reserved bits and holds G and the row mask of up to three
       passes in flight, which back-to-back single-group passes need.
   * - Reset
     - Registers ``rst_n`` at the port with no logic before it, and pipelines
       it to the units and the tiles.

The port stage leaves reset first. The strip's ingress, feeder and drain
groups each have a coarse clock gate on a registered busy bit.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 28 20 24

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - Activation buffers 0 and 1
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - FIFO per tile row
   * - Weight buffers 0 to 3
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - FIFO per tile column
   * - Scale banks 0 to 2
     - fakeram_256x64 (1RW)
     - 16.72 x 42.0
     - one row of scale vectors per group

Every memory sits behind a wrapper (``regfile_128x64``, ``ram_256x64``) with
its own behavioural model. The pins are on M4 along the west edge of the
macro, so a macro is placed R0 or MY with its pins facing the logic that
reads it. Memory outputs are registered before any logic.

The kit gives these macros one typical view only (0.7 V, 25 C): clock to
output 218 ps, setup and hold 50 ps. We derate them by 10% at every corner
(240 ps and 55 ps). Every figure that rests on these views, memory paths,
their hold at FF and the memory share of power, is an estimate. For IR drop
each memory counts 3 mW.


Clocks, modes and test
======================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - Period
     - Settings
   * - func
     - 909 ps
     - ``scan_en`` at 0. Setup at SS (0.63 V, 100 C), hold at SS and FF.
   * - shift
     - 10 ns
     - ``scan_en`` at 1. Hold at SS and FF.

There is one clock, ``clk``. Uncertainty is 27 ps for setup and 8 ps for
hold, with 5% OCV derates early and late on cells and nets.

Clock gates are instantiated in the RTL through ``clock_gate``, which wraps
ICGx2_ASAP7_75t_R with its test enable on ``scan_en``. Each gate enable comes
from a register one cycle ahead (a tile's input ports count, since they are
fed from the top's feeder registers), and each gate is placed beside its
flops, because at 1.1 GHz every gate enable is a critical path.

The ingress lane gates are the one exception. Their enables are ``act_valid``
and ``wgt_valid`` straight from the ports (two gates on ``act_valid`` and
four on ``wgt_valid``, each in front of 64 data flops, lane 0 also in front
of the ``last`` bit), so the data registers load only in the cycle of a beat.
The gate needs its enable only before the rising edge at its clock pin, which
leads the port registers by the insertion delay of the gated subtree. The
ingress stands beside the pins, so these paths fit the input budget, and
sign-off times them against it. In run p33 the enables had +75.3 ps
(``act_valid``) and +82.9 ps (``wgt_valid``) of setup slack at SS, read with
the project's SDC on the sign-off netlist and parasitics.

Flops are swapped to SDFH scan flops and stitched into chains by location in
the project's scripts, two chains per tile and one in the top (17 at the top's
ports, about 2,000 flops each). Until stitching, the scan outputs are tied low
in the RTL.


Reset
=====

The engine has one clock domain and one reset. ``rst_n`` is synchronous and
active low, because ASAP7 scan flops have no asynchronous reset. Control
registers (valid bits, counters, pointers, state, flags) reset. Datapath
registers do not.

Cycle 0 is the first cycle in which ``rst_n`` is high after it has been low
for at least 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Behaviour
   * - first 3 with ``rst_n`` low
     - Credit pulses can still come in the first 2 and result beats in all 3.
       The partners are in reset and ignore them. ``err_framing`` is 0 from
       the third until an error, and ``res_valid`` is 0 from the fourth until
       a pass completes.
   * - before 0
     - Everything in flight is discarded (buffered beats, passes in the tiles,
       result beats not yet sent, credits held). ``res_credit`` pulses are not
       counted.
   * - 0
     - The port stage sees its inputs. A beat finds the sender without credit,
       so it is dropped and raises ``err_framing``. A ``res_credit`` pulse is
       counted.
   * - 0 to 7
     - No credit pulse.
   * - 8 to 135
     - One ``act_credit`` and one ``wgt_credit`` pulse per cycle, 128 each,
       continuing without a gap while freed entries add more.

The registers behind the port stage leave reset later, which is why the first
credit comes at cycle 8 (RESET_CREDIT_CYCLE in ``pechora_pkg``). After a
reset, no credit is granted and no result is sent until every register behind
a port has left reset.
The stream partners share ``rst_n``, so both sides clear their credits in the
same cycle, and framing restarts with a configuration beat.

A clock gate in front of flops that have a reset is enabled during reset
(enable OR reset, from the same reset register). Otherwise a flop behind a
closed gate would keep its old state through reset.


Floorplan
=========

The block is the tile array with the top's strip along its north edge.

* The tiles stand in two rows of four, all in orientation R0 with their port
  edge north, with channels of at most 10 um between them. The row next to the
  strip is the near row and the other is the far row.
* Each weight buffer stands in the strip above its tile column. The
  activation buffers and the token scale bank stand at the centre with the
  ingress, sequencer, decoder and drain. Column scale bank 1 stands between
  tile columns 0 and 1, and bank 2 between tile columns 2 and 3.
* The 42 um scale banks set the height of the strip.
* The north-edge pins follow the tile columns. Weight bits of tile column j
  enter above tile column j, and the activation, result and control pins sit
  at the centre. The order is listed in the Pechora-MME integration notes.
* Buses for the far row run south on M7 over the near row (tiles route on M1
  to M6) and drop into the channel between the rows, to the far tiles' port
  edges. Repeaters and any register stage sit in the strip and in that
  channel.
* In the tile, the promotion unit stands at the centre of the port edge, with
  the handoff select tree fanning out over the output slices.
* Signals route on M1 to M7 at the top. M8 and M9 carry power. The top's M8
  and M9 mesh feeds each tile's M6 straps and the strip's grid.

A far tile has about 240 signal pins. Even if every one of them crossed the
near tile above it, they would take 13% of the M7 tracks (64 nm pitch) over
the estimated 116 um width of a tile. The global router takes the top routing
layer away over a block whose obstructions reach the layer below it, so with
M7 as its top layer it found no M7 over the tiles (23,907 overflows, runs p10
to p13). It runs with M8 as its top layer and M8's capacity at zero, and M7
keeps its tracks over the tiles: no overflow in run p14 (top route record).
Detailed routing stops at M7.


Budgets
=======

Period and uncertainty
----------------------

At 909 ps with 27 ps of setup uncertainty, a register-to-register path has
882 ps for clock to output, logic, wire and setup, less the 5% derate. Units
are pipelined so that no path needs more than about 20 gate levels at SS. A
44-bit add with the clear folded in fits one cycle. A full FP32 add does not,
so it takes several promotion stages.

Ports
-----

Port budgets count from the mean clock arrival at the port registers. The
sign-off holds the port registers' clock arrivals close to that mean (on
ASAP7 within 5% of the period or 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Budget outside
     - Left inside the block (909 - 27 - budget)
   * - Stream inputs (``act_``, ``wgt_``)
     - 360 ps after the clock
     - 522 ps for the wire to the port register and its setup. ``act_valid``
       and ``wgt_valid`` also end at the ingress lane gates' enables, whose
       clock leads the port registers by the gated subtree's insertion delay,
       so the wire and the gate's setup have that much less.
   * - Credit and result outputs
     - 410 ps before the clock
     - 472 ps for clock to output and the wire to the pin
   * - ``res_credit``
     - 450 ps after the clock
     - 432 ps for the wire to its register and setup

The port registers stand in the strip beside their pins, so these paths are
short.

Memory paths
------------

A read path has 909 - 27 - 240 = 642 ps after the derated clock to output for
the wire to the register that captures the data. A write path has
909 - 27 - 55 = 827 ps. Both rest on the typical-only memory view and are
estimates. The memory clock pins hang on the register tree of the strip, so
memory inputs see no skewed clock. Their Liberty still asks for 50 ps of hold
on every input at every corner, which the top's hold repair gives with the HB
delay cells.

Clock latency between the levels
--------------------------------

Each tile's insertion delay, from its ``clk`` pin to its flops, is stated
here for SS and for FF. The top's clock tree reaches each tile's ``clk`` pin
that much earlier than the top's own registers, at each corner, so the
feeders and the tiles' T0 registers are clocked together. The top reads the
figure from the tile's Liberty model at each corner. Without this rule the
tile flops lag the top's by about 85 ps on this kit (a hand estimate), and the
near row's inputs and the memory inputs would need thousands of hold buffers
at FF.

The routed tile of run t12 gives these insertion delays (clock tree paths of
its Liberty views, rising edge, each view written in a session of its own
corner):

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - spread over the flops (ps)
   * - SS
     - 317
     - 271 to 363
   * - FF
     - 198
     - 169 to 227

The top's clock tree builder reads these figures and reaches each ``clk`` pin
early, and ``cts_post.tcl`` then trims each pin towards the middle of the
spread with delay buffers or by moving it to another tree net. The top's
buffers and the tile's tree do not scale alike between the corners: the
top's register arrival grows about 1.87 times from FF to SS (runs p9 to p11),
the tile's 1.6 times, so a tile pin that is aligned at FF lands some 50 to
110 ps early at SS. A delay buffer in front of the pin adds about 2.5 times
more delay at SS than at FF, so the trim adds buffers as long as the larger
of the two corners' offsets shrinks: within -20 and +23 ps at both corners
in run p15.

The top is timed with the tile's Liberty model, which leaves out the paths
inside a tile. The project's flat timing script reads both levels' routed
netlists and parasitics and times the block flat at SS and FF.

IR drop
-------

The specification allows a static drop of 3% per rail. A tile cell sees the
top's drop at the tile's M6 straps plus the tile's own drop, so the two levels
share the limit:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V (SS)
   * - pechora_tile
     - 0.5%
     - 3.2 mV
   * - pechora_mme
     - 2.5%
     - 15.8 mV
   * - Sum
     - 3.0%
     - 18.9 mV

The strip carries 27 mW of memories (nine at 3 mW) and reads about 2.3% by
hand estimate, while a tile drops about 0.2%. The top's sources stand for the
die's bumps on the M9 straps, in the pattern that the Pechora-MME integration
notes require of the die (section Power).

Power
-----

Standard-cell power is taken at SS from testbench activity: the workload run
for full load, the idle run and the partial run (2 of 8 token rows). The
specification allows idle at most 15% of full load and the partial pass at
most 45%. The stimulus is FP8 data shaped like trained experts (Gaussian
weights, heavy-tailed activations, MX scales from each group's largest
magnitude), because operand values decide which floating-point paths switch
(DEFCON: Generating and Detecting Failure-prone Instruction Sequences via
Stochastic Search, DATE 2020, Sections I and II).

Without coarse gating a tile idles at about 1.2 mW (0.64 mW leakage, 0.32 mW
of ungated flops, 0.24 mW of gate pins and trunk) against 6.4 to 7.4 mW at
full load, which is 16 to 19%. The coarse gates remove the last two terms.
The partial pass lands near 42 to 44% even with empty rows gated, so it has
little margin. These are hand estimates. The measured ratios come from the
power-ratio script on the idle, partial and workload runs.

Cell mix
--------

* SLVT cells are at most 28% of the cells at each level, for the die's
  leakage budget. Cells are swapped back to slower Vt where slack allows after
  routing.
* At least 92% of the flops at each level sit behind a clock gate.

Tile outline
------------

The tile is sized for 27,000 cells at COLS = 4, with a 2:1 outline and 58%
utilization, on placed area. Our estimate of the cell area is:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 4,000 scan flops at 0.36 um2 (SDFHx1)
     - 1,460
   * - 23,000 other cells at 0.085 um2 on average
     - 1,960
   * - Synthesized cell area
     - 3,400
   * - Placed, with 15% for buffering and sizing
     - 3,900
   * - Core at 58% utilization
     - 6,770

A 2:1 core of 6,770 um2 is about 116 um by 58 um (about 215 rows of
0.27 um). The array is then about 494 um by 126 um, and with a strip of about
50 um the block is about 494 um by 186 um. All of these are estimates made
before synthesis.

The flow's synthesis (``-noabc``, LVT and RVT) gave 44,389 cells and
5,248 um2 at COLS = 4, because without ABC's mapping the same logic takes more
and smaller cells. The flow sizes the core from that area, and placement
(run t4) landed at 58.2% in a die of 139.602 um by 69.801 um. The top is
then 565.008 um by 197.640 um (run p6), with a 47.79 um strip.

Throughput
----------

Per pass the activation stream carries 1 + 17 G beats, and the sequencer
consumes one activation beat per cycle with no bubble between passes while
both buffers hold data and result credits are available. At K = 1024
(G = 32) a pass takes 545 cycles for 512 operand beats. That is
512 x 256 / 545 = 240.5 multiply-accumulates per cycle, a share of 0.939 of
the peak against the specification's goal of 0.935. The workload run prints
``macs_per_cycle`` and ``macs_per_beat`` (64 COLS), and their ratio is the
measured share. The workload run measured 240.50 and 256, a share of 0.939,
over 1,024 operand beats in 1,090 cycles.


Verification
============

The testbench is self-checking and runs the tiles in place in the top. It
reads the cases in ``tests/cases/``, written by the model's generator, and
compares every result beat and the final ``err_framing``. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload``
     - Four K = 1024 passes back to back, all rows filled, expert-shaped data,
       source and sink never throttling. Measures the throughput.
   * - ``+test=idle``
     - Reset, then a long idle stretch with exactly 128 credits per stream,
       no result and no error (the power window). After the window the
       receiver grants 4,160 result credits ahead and the masks case runs,
       which takes the result-credit counter to its ceiling of 4,095.
   * - ``+test=partial``
     - Four K = 1024 passes with mask 0x03 (2 of 8 rows).
   * - ``+test=special``
     - NaN operands, scale 255, scales 0 and 254, +inf plus -inf, E4M3
       subnormal and zero codes, 448, exact cancellation, -0. Four grid
       passes then put one set of events into all eight tiles: accumulate
       overflow to exponent 255 with and without a rounding carry,
       infinities of both signs, NaN plus infinity, flush to +0 and -0, and
       promotion at exponents 0, 1, 254 and 255. A fifth grid pass adds
       values just off half an ulp, where only the adder's sticky bit
       decides the rounding, with the accumulator as the larger and as the
       smaller operand, and then takes the large part away again so that
       the rounding shows in BF16. The last four passes put a NaN weight in
       every column and then a NaN activation in every token, on the even
       element of a beat in one pass and on the odd element in the other.
   * - ``+test=bitwalk``
     - 58 single-group passes in which every entry holds one product of
       shift 0 to 28. Its group sum then has at most 8 significant bits and
       reaches BF16 exactly, so every bit of the 44-bit sum from the shift
       up shows in the result. Each entry takes every shift once with each
       sign.
   * - ``+test=groups``
     - A G = 256 pass, single-group passes after longer ones, scales that
       differ every group, and G = 2 with token scales 127 then 128 and all
       operands 1.0.
   * - ``+test=masks``
     - Masks 0x00, 0x81, 0xFF, 0x03, 0x80 and random masks.
   * - ``+test=misframe``
     - Four cases that halt among good passes: a weight operand beat left out
       of a middle pass, an activation body longer than its configuration, a
       configuration beat with ``last`` = 1 and a weight scale beat with
       ``last`` = 1. The first runs again with input gaps and a receiver of
       exactly 16 credits. Each run checks the results of the passes before
       the halt, that no further result beat comes, and that every remaining
       beat is taken with its credit returned. Then reserved bits set and a
       beat without credit on each stream, neither of which halts.
   * - ``+test=reset``
     - Reset in mid-traffic with ``rst_n`` low for exactly the minimum 16
       cycles, and once with both streams starved in mid-pass, with a beat
       and a ``res_credit`` in cycle 0 after each reset, then a whole case.
   * - ``+test=backpressure``
     - Random gaps on both input streams, and a receiver of exactly 16
       credits that returns them slowly.
   * - ``+test=random +seed=1`` and ``+seed=2``
     - Twelve passes of random G (1 to 6), random masks, mixed data, random
       throttling.

A second bench drives one tile at its own ports from per-cycle vectors of
the same model (``tests/cases/tile/``). Its runs check the exact
``res_valid`` cycles and every result of an enabled row in FP32:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=tile_data``
     - Expert-shaped passes of G from 1 to 8, every row mask, single-group
       passes at the minimum 16-cycle handoff spacing with scales changing
       every group.
   * - ``+test=tile_special``
     - NaN in every token and column, scale 255, flush and overflow at the
       exponent boundaries, infinities, ties decided by the sticky bit,
       cancellation and the -0 cases.
   * - ``+test=tile_bitwalk``
     - Single-group passes whose products share one exponent sum, swept over
       its range, so that every bit of each 44-bit partial sum reaches the
       FP32 result.
   * - ``+test=tile_reset``
     - Nineteen resets in mid-pass, during promotion and while idle, each
       followed by a whole checked pass. ``res_valid`` is 0 from the second
       cycle after ``rst_n`` is first low at the tile.

In every run the tile bench also follows the clock gates of the tile, through
a probe bound into each gate cell, and checks the gating of section Tile in
every cycle:

* The tile clock runs in reset and in every cycle after ``op_valid`` is high,
  and it is stopped once 32 cycles have passed with no beat and no reset.
* The group context loads with each handoff and in reset, and at no other
  time.
* The T0 activation registers of a row load on every beat of an enabled row
  and on the first beat of a pass, the T0 weights only while some row is
  enabled, and the T1 and T2 registers of a row only for its enabled beats.
* Each accumulator entry of an enabled row is written exactly once per group,
  at most 10 cycles after its read, and an entry of an empty row is never
  written.

The bench runs are two-state (Verilator). A separate short four-state run
(Icarus) checks that no control output is unknown after reset, and a scan
shift simulation runs through every chain.
