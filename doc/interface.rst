============================
Pechora-MME interface
============================

Pechora-MME talks to its partners over three credit-based streams on its north
edge: activations (with configuration in-band), weights and results. Every
port is synchronous to ``clk``. This description gives what is seen at the
ports and at the tile boundary. The numerics behind the result values are in
the Pechora-MME specification, section Numerics.

COLS = 4 in this design. Formulas keep COLS where the layout depends on it.


Ports of pechora_mme
====================

Input budgets count after the clock and output budgets before it, from the
mean clock arrival at the port registers, in mode func. Minimum delays outside
are 0 ps for hold. In the timing runs each input is driven by a
BUFx2_ASAP7_75t_R and each output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 49 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - Compute clock, 909 ps in func, 10 ns in shift.
     -
   * - ``rst_n``
     - in
     - 1
     - Reset, synchronous, active low. Registered at the port.
     - 360 ps
   * - ``act_valid``
     - in
     - 1
     - An activation beat this cycle. Needs a credit.
     - 360 ps
   * - ``act_last``
     - in
     - 1
     - Last beat of an activation pass. Read only with ``act_valid``.
     - 360 ps
   * - ``act_data``
     - in
     - 128
     - Configuration, token scale or activation operand beat.
     - 360 ps
   * - ``act_credit``
     - out
     - 1
     - One-cycle pulse, one activation credit.
     - 410 ps
   * - ``wgt_valid``
     - in
     - 1
     - A weight beat this cycle. Needs a credit.
     - 360 ps
   * - ``wgt_last``
     - in
     - 1
     - Last beat of a weight pass. Read only with ``wgt_valid``.
     - 360 ps
   * - ``wgt_data``
     - in
     - 256
     - Column scale or weight operand beat.
     - 360 ps
   * - ``wgt_credit``
     - out
     - 1
     - One-cycle pulse, one weight credit.
     - 410 ps
   * - ``res_valid``
     - out
     - 1
     - A result beat this cycle.
     - 410 ps
   * - ``res_last``
     - out
     - 1
     - Last result beat of a pass. Read only with ``res_valid``.
     - 410 ps
   * - ``res_data``
     - out
     - 128
     - Eight BF16 results. Read only with ``res_valid``.
     - 410 ps
   * - ``res_credit``
     - in
     - 1
     - One result credit for every cycle it is high.
     - 450 ps
   * - ``err_framing``
     - out
     - 1
     - Framing error seen since reset. Sticky, cleared only by reset.
     - 410 ps
   * - ``scan_en``
     - in
     - 1
     - Scan enable. 0 in func, 1 in shift.
     - constant per mode
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs (two per tile, one for the top).
     - shift mode only
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs.
     - shift mode only


Passes
======

A pass computes 8 tokens by 4 COLS columns over K = 32 G. Each stream carries
its own part of the pass, and the engine pairs the two streams by count.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stream
     - Beats in order
     - ``last``
   * - Activation
     - 1 configuration, G token scale, 16 G operand
     - 1 on the final operand beat only
   * - Weight
     - G column scale, 16 G operand
     - 1 on the final operand beat only

Scale beat g (0 to G - 1) carries the scales of group g. Operand beat b
(0 to 15) of group g carries K elements 32g + 2b + k, with k = 0 or 1.
Passes follow each other with no gap, and every pass gives 4 COLS result
beats.


Beat layouts
============

Configuration beat (activation stream)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [7:0]
     - G - 1 (G from 1 to 256)
   * - [15:8]
     - Token row mask. Bit t is set when token t is present.
   * - [127:16]
     - Reserved, must be zero. A nonzero bit raises ``err_framing``, and G and
       the mask are still used.

Token scale beat (activation stream)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [8t +: 8], t = 0 to 7
     - E8M0 scale of token t
   * - [127:64]
     - Ignored

Column scale beat (weight stream)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [64j + 8m +: 8], j = 0 to 3, m < COLS
     - E8M0 scale of column 4j + m
   * - [64j + 8 COLS +: 64 - 8 COLS]
     - Ignored

The scales of tile column j sit in the same 64-bit lane as its weights, so
they pass through that column's weight buffer.

Activation operand beat
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [64r + 16t + 8k +: 8], r = 0 to 1, t = 0 to 3, k = 0 to 1
     - E4M3 element k of token 4r + t

Weight operand beat
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [64j + 16m + 8k +: 8], j = 0 to 3, m < COLS, k = 0 to 1
     - E4M3 element k of column 4j + m
   * - [64j + 16 COLS +: 64 - 16 COLS]
     - Unused (none at COLS = 4)

Result beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [16(4r + j) +: 16], r = 0 to 1, j = 0 to 3
     - BF16 result of token 4r + i / COLS and column 4j + i % COLS, in result
       beat i of the pass (i from 0 to 4 COLS - 1)

For example, beat 5, lane 6 (r = 1, j = 2) holds token 5, column 9. A lane
whose token has a clear mask bit reads +0 (0x0000).


Credits
=======

Input streams
-------------

The rules are the same for ``act_`` and ``wgt_``, and the two streams are
counted apart.

* After reset the engine owes the sender 128 credits. It owes one more each
  time the sequencer frees a buffer entry, including entries of beats that it
  discards after a framing halt.
* The engine keeps one counter of credits owed and sends at most one credit
  pulse per cycle while it is above zero. The first pulse comes in cycle 8
  after reset.
* The sender may present one beat (valid high for one cycle) per credit it
  holds, from the cycle after the pulse on.
* For each stream, credits owed by the engine, credits held by the sender and
  beats accepted but not yet freed always add up to 128.
* When the sequencer reads a beat at once, its credit pulse comes 5 cycles
  after the beat was presented, unless earlier credits owed are still going
  out one per cycle.
* The two input streams are independent. A sender must not hold back one
  stream until the other has been accepted, and either stream may run ahead
  of the other.

Result stream
-------------

* The receiver sends ``res_credit`` pulses, one credit per cycle high, and the
  engine counts every one from cycle 0 after reset.
* Before it issues the first operand beat of a pass's last group, the
  sequencer waits until it holds 4 COLS (16) credits and reserves them. The
  drain then sends that pass's 16 beats in 16 consecutive cycles with no
  further check. There is no ready signal, so the receiver must take every
  beat it has credited.
* The receiver must grant at least 16 credits in total. With fewer, the
  engine waits forever before the last group.
* The engine counts at most 4,095 unused result credits. Pulses beyond that
  are lost, so a receiver must never hold more than 4,095 grants ahead of
  the beats it has received.


Result order
============

Passes give their results in the order of their configuration beats. Within a
pass the beats come in order 0 to 15, in consecutive cycles, with
``res_last`` on beat 15.

The first result beat of a pass comes 19 cycles after the cycle in which its
final operand pair is complete at the ports (the later of the two final beats
is presented), for every G, mask and value. This holds when the sequencer
reads that pair at once. While earlier reads or missing result credits hold
the sequencer up, the beat comes later by as many cycles.


Framing rule
============

The sequencer reads each pass by count and checks the ``last`` bits against
that count. At the first mismatch it cannot tell which stream lost or gained a
beat, so it stops pairing the streams until reset. The model in ``model/``
follows the same rule, so misframed traffic has exact expected results.

1. A pass is read by count from its configuration beat: the configuration beat
   (activation stream alone), G pairs of scale beats and 16 G pairs of operand
   beats.
2. The ``last`` bit of every beat read is compared with its expected value,
   which is 1 on the final operand beat of the pass and 0 on every other beat,
   configuration and scale beats included. A pair is read, and compared, only
   when both of its beats are in the buffers. The first operand pair of a
   pass's last group is read, and compared, only once 16 result credits are
   reserved.
3. At the first mismatch the engine halts and raises ``err_framing``. The read
   with the mismatch (a configuration beat, a scale pair or an operand pair) is
   not issued to the tiles, and no configuration, scale or operand beat is
   issued after it. That pass and every later pass send no result beat.
   Passes whose final operand pair was read before the mismatch send their
   results as usual, in order.
4. While halted, the sequencer discards the beat at the head of each buffer,
   one per stream per cycle, and frees its entry. Credits keep returning, so
   neither sender stalls. Only a reset ends the halt. Result credits that the
   halted pass had reserved are not given back.
5. A beat without credit and a reserved configuration bit raise
   ``err_framing`` and do not halt the engine.

``err_framing`` rises 3 cycles after a beat without credit is presented. A
wrong ``last`` bit raises it 4 cycles, and a reserved configuration bit 6
cycles, after the read is complete at the ports (the configuration beat is
presented, or the later beat of a pair), when the sequencer reads it at once.
A read that waits for earlier reads or for result credits raises it later by
as many cycles.

Since every mismatch halts, both streams always start a pass on the first beat
of that pass.

Example: the configuration says G = 2 while the weight sender sends a G = 1
pass and then another G = 1 pass. The scale pairs take weight beats 0 and 1
(beat 1 is already an operand beat of the first weight pass), and operand
pair n takes weight beat n + 2. Weight beat 16, counted from 0, is the final
beat of the first weight pass and carries ``last`` = 1 where operand pair 14
expects 0. The engine halts there, without issuing activation beat 17 and
weight beat 16. The pass sends no results, and every later beat of both
streams is discarded.


Reset at the ports
==================

The cycles after reset are given in the specification, section Reset. At the
ports they mean:

* ``rst_n`` must be low for at least 16 cycles with ``clk`` running. Cycle 0
  is the first cycle with ``rst_n`` high.
* The sender and the receiver take the same ``rst_n`` and clear their credits
  in the same cycle. The sender holds no credit in cycle 0.
* In the first 2 cycles with ``rst_n`` low, ``act_credit`` and
  ``wgt_credit`` can still pulse. A result pass that is being sent goes on
  for the first 3 (``res_valid``, ``res_last`` and ``res_data``). The
  partners are in reset then and ignore them.
* ``err_framing`` is 0 from the third cycle with ``rst_n`` low until an
  error, and ``res_valid`` is 0 from the fourth until a pass completes.
* A beat presented in cycle 0 is dropped and raises ``err_framing``. A
  ``res_credit`` pulse in cycle 0 is counted. One during reset is not.
* ``act_credit`` and ``wgt_credit`` pulse in every cycle from 8 to 135
  (128 each), and go on without a gap while freed entries add more. The first
  beat can therefore be accepted in cycle 9.
* The first beat of each stream after reset starts a pass (the configuration
  beat on the activation stream).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Scale bank written and read in one cycle
     - Never happens. The sequencer reads a bank only when it issues an
       operand beat (the last of a group) and writes it only when it
       consumes a scale beat, and it consumes one beat pair per cycle. The
       next pass's scale beats come after this pass's last operand beat, so
       a row is read before it is overwritten.
   * - Buffer entry written and read in one cycle
     - Never happens. An entry is read at the earliest in the cycle after it
       is written.
   * - Credit owed after reset and a freed entry in one cycle
     - Both add to the one counter of credits owed. One pulse goes out per
       cycle, and no credit is lost.
   * - Beat in the same cycle as a credit pulse
     - The pulse counts only from the next cycle. A sender that held no
       other credit has presented a beat without credit.
   * - Beat without credit
     - Dropped at ingress. It takes no buffer entry, returns no credit and
       raises ``err_framing``. The engine does not halt.
   * - ``last`` bit against the count
     - The engine halts at the first mismatch (framing rule above). Later
       beats of both streams are discarded and their credits returned.
   * - Mismatch while earlier passes are in the tiles or the drain
     - Those passes complete and send their results in order. The halt stops
       the reading, not the tiles or the drain.
   * - Mismatch on both streams in one pair
     - One halt, the same as a mismatch on one stream.
   * - Reserved configuration bit set
     - ``err_framing``. The pass runs with its G and mask, and the engine does
       not halt.
   * - Several errors
     - ``err_framing`` stays 1. Errors are not counted.
   * - Empty rows in the drain
     - Lanes of tokens with a clear mask bit read +0, and the other lanes keep
       their slots. Operand and scale bytes of those tokens are ignored, NaN
       included. A pass with mask 0x00 still needs 16 result credits and
       still sends its 16 beats, all +0.
   * - ``res_credit`` in the same cycle as a result beat
     - The credit is counted. A result beat takes no credit when it is sent,
       because its pass reserved 16 before its last group.
   * - ``res_credit`` in the same cycle as a reservation
     - Both apply. The count goes up by one and down by 16.
   * - Reset in mid-traffic
     - Everything in flight is discarded, including a result pass partly
       sent, and a framing halt ends. Both sides clear their credits, and each
       stream restarts with the first beat of a pass. The reset cycles above
       apply.


Ports of pechora_tile
=====================

Every input except ``clk`` and ``scan_en`` is registered at the tile edge
(T0), and every output comes straight from a register. All ports stand on the
north long edge.

.. list-table::
   :header-rows: 1
   :widths: 20 7 10 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Compute clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low, registered in the tile before use.
   * - ``op_valid``
     - in
     - 1
     - An operand beat this cycle.
   * - ``op_act``
     - in
     - 64
     - [16t + 8k +: 8] is element k of local token t.
   * - ``op_wgt``
     - in
     - 16 COLS
     - [16m + 8k +: 8] is element k of local column m.
   * - ``op_group_first``, ``op_group_last``
     - in
     - 1, 1
     - Beat 0 and beat 15 of a group, qualified by ``op_valid``.
   * - ``op_pass_first``, ``op_pass_last``
     - in
     - 1, 1
     - The beat belongs to the first or the last group of its pass (all 16
       beats).
   * - ``op_row_en``
     - in
     - 4
     - Row enables of the tile (mask bits 4r to 4r+3), constant over a pass.
   * - ``scale_token``
     - in
     - 32
     - Byte t is the scale of local token t. Valid with the group-last beat.
   * - ``scale_column``
     - in
     - 8 COLS
     - Byte m is the scale of local column m. Valid with the group-last beat.
   * - ``res_valid``
     - out
     - 1
     - One cycle per entry of a pass's last group, 4 COLS consecutive cycles,
       entry i at TILE_RESULT_LATENCY + i cycles after the group-last beat is
       at the ports.
   * - ``res_data``
     - out
     - 32
     - FP32 result of entry i (local token i / COLS, local column i % COLS).
       Undefined for empty rows.
   * - ``scan_en``
     - in
     - 1
     - Scan enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Scan chains, outputs tied low until stitched.

TILE_RESULT_LATENCY is 13, in ``pechora_pkg``. The first beat of a pass is the
one with ``op_pass_first``, ``op_group_first`` and ``op_valid`` all high, and
the activation registers of disabled rows load zero on it.
