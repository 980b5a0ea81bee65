Hickory-LCAL specification
==========================

Hickory-LCAL is the per-lane adaptive LLR calibration block of a 1.6T PAM4 optical DSP.
It sits between the slicer and the inner soft-decision decoder, an extended Hamming (128,120) code, of one 212.5 Gb/s line-side lane.
Every clk_sym cycle it maps 72 seven-bit soft symbols to two 6-bit LLRs each.
It also gathers histograms of the soft codes and of the decoder's corrections, and steps its own mapping tables so that the predicted flip rate of each table segment follows the measured one.

This document is the plan of the block: function, formats, clocks, reset, scan, floorplan and budgets.
The Hickory-LCAL requirements stand over it.
The port-level behaviour that a user or a testbench needs is repeated in the interface description.

1. Sizing
---------

The block has one sizing parameter, ``H``, the number of histogram lanes.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``H``
     - 32
     - histogram lanes; 8 to 40 in steps of 8
   * - ``L``
     - H / 8 = 4
     - lanes of each interleave phase
   * - bank macros
     - H = 32
     - ``fakeregfile_128x64``, one per lane
   * - delay macros
     - H / 8 = 4
     - ``fakeregfile_64x64``

``H`` is a parameter of ``lcal`` and is overridden nowhere.

2. Symbols, phases and ports
----------------------------

2.1 Symbol order
~~~~~~~~~~~~~~~~

- A clk_sym word holds 72 symbols, ``i`` = 0 to 71. Symbol 0 is the earliest.
- Symbol ``i`` has interleave phase ``p = i mod 8``. Each phase has 9 symbols in a word.
- Symbol ``i`` arrives on ``slc_soft[7i+6:7i]`` as an unsigned soft code from 0 to 127.
- Its two LLRs leave on ``llr_out[12i+11:12i]``: the MSB LLR on ``[12i+11:12i+6]`` and the LSB LLR on ``[12i+5:12i]``, both 6-bit two's complement.
- A frame is two consecutive words, 144 symbols ``s = 72w + i``. The earlier word has ``w = 0``.
- The decoder's flip mask of frame symbol ``s`` arrives on ``dec_flip[2s+1:2s]``: the MSB flip on ``[2s+1]`` and the LSB flip on ``[2s]``.
- A flip bit is 1 when the decoder corrected the hard decision of that bit.

2.2 Ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
   * - ``clk_sym``
     - in
     - 1
     - S
     - reference, 677.5 ps
     -
   * - ``clk_ring``
     - in
     - 1
     - S
     - 10 ns, asynchronous
     -
   * - ``rst_n``
     - in
     - 1
     - S
     - asynchronous, active low
     - synchronised
   * - ``slc_soft``
     - in
     - 504
     - W
     - clk_sym
     - input delay 440 ps (65%)
   * - ``llr_out``
     - out
     - 864
     - E
     - clk_sym
     - output delay 440 ps (65%)
   * - ``dec_flip``
     - in
     - 288
     - E
     - clk_half
     - input delay 610 ps
   * - ``sync_pulse``
     - in
     - 1
     - S
     - clk_sym
     - input delay 340 ps
   * - ``eq_frz_req``, ``eq_upd_ack``
     - in
     - 2
     - S
     - clk_qtr
     - input delay 1,355 ps
   * - ``eq_frz_ack``, ``eq_upd_req``
     - out
     - 2
     - S
     - clk_qtr
     - output delay 1,355 ps
   * - ``ring_i_vld``, ``ring_i_dat[15:0]``
     - in
     - 17
     - S
     - clk_ring
     - input delay 4.0 ns
   * - ``ring_o_vld``, ``ring_o_dat[15:0]``
     - out
     - 17
     - S
     - clk_ring
     - output delay 4.0 ns
   * - ``scan_mode``, ``scan_en``
     - in
     - 2
     - S
     - static in func
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 32
     - S
     - clk_sym in shift
     - 4.0 ns

Every output leaves a register and every input except the clocks and ``rst_n`` enters one.
The pins on the west and east edges run phase-major: the symbols of phase 0 lie at the north end, then phase 1, and so on.

3. Mapping tables and LLR mapper
--------------------------------

3.1 Table format
~~~~~~~~~~~~~~~~

Each phase ``p`` has one table for each bit ``b`` (0 = MSB, 1 = LSB) and each segment ``g`` (0 to 7).
An entry holds two 8-bit two's complement fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Unit
     - Range
   * - ``offset``
     - 1/4 LLR step
     - -32.0 to +31.75 LLR steps
   * - ``slope``
     - 1/16 LLR step per code
     - -8.0 to +7.9375 steps per code

One segment can therefore span the whole LLR range (15 codes at 7.9 steps per code cover 119 steps).
A phase's table is 256 bits. Entry ``(b, g)`` occupies bits ``[16(8b+g)+15 : 16(8b+g)]``, slope in the upper byte.

3.2 LLR function
~~~~~~~~~~~~~~~~

For a code ``c``, segment ``g = c[6:4]`` and fraction ``f = c[3:0]``:

- ``acc = 4 * offset + slope * f`` (13-bit signed; range -2,432 to +2,413)
- ``llr = clamp((acc + 8) >>> 4, -32, +31)`` (arithmetic shift, so rounding is half up)

A positive LLR favours the bit value 1.
With the Gray map 00, 01, 11, 10 from the lowest PAM4 level up, the MSB LLR is at most 0 below code 64 and at least 0 from code 64 up (codes 63 and 64 both map to 0).

3.3 Default table
~~~~~~~~~~~~~~~~~

Reset loads the same default into every phase, active and shadow.
It is the ideal map for four equally spaced levels at codes 16, 48, 80 and 112 (decision thresholds 32, 64, 96).

.. list-table::
   :header-rows: 1

   * - Bit
     - Segment g
     - slope
     - offset
   * - MSB
     - 0 to 7
     - +8
     - 32g - 128
   * - LSB
     - 0 to 3
     - +8
     - 32g - 64
   * - LSB
     - 4 to 7
     - -8
     - 192 - 32g

For example, the MSB LLR of code 127 is clamp((4*96 + 8*15 + 8) >>> 4) = 31, and the LSB LLR of code 64 is (4*64 + 8) >>> 4 = 16.

3.4 Mapper pipeline
~~~~~~~~~~~~~~~~~~~

There are 72 mappers, one for each symbol of a word.
None stalls and none has a valid signal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work
   * - S1
     - slicer port flops
     - capture ``slc_soft``
   * - S2
     - segment select
     - ``g``, ``f``, and slope and offset of both bits for segment ``g`` of the active table of the symbol's phase
   * - S3
     - product
     - ``slope * f`` for both bits
   * - S4
     - LLR
     - ``acc``, rounding and clamp
   * - S5
     - LLR port flops
     - drive ``llr_out``

A word on the slicer pins in the clk_sym cycle ending at edge ``k`` is captured into S1 at edge ``k`` and leaves S5 at edge ``k+4``.
The latency is 5 clk_sym cycles from pin to pin, against a limit of 6.
The S2 stage of the word reads the active table as it stands before edge ``k+1``.

4. Histogram path
-----------------

4.1 Sampler
~~~~~~~~~~~

- The sampler holds the word captured into S1 at the clk_sym edge that lies between two clk_half edges.
- At each clk_half edge ``E`` it forms the frame of the two words captured at the two clk_sym edges before ``E``. The earlier one is ``w = 0``.
- Lane ``h`` belongs to phase ``p = h div L`` and has index ``j = h mod L`` within the phase.
- Slot ``k`` (0 to 17) of phase ``p`` is frame symbol ``s = 8k + p``.
- Lane ``h`` takes slot ``k = (floor(18 j / L) + c) mod 18``.
- ``c`` is the slot counter. It is 0 for the first frame written in a window and steps by one (mod 18) for each later frame.
- Over 18 frames every lane visits every slot of its phase.

4.2 Delay line
~~~~~~~~~~~~~~

- The delay line holds frames for ``D`` clk_half cycles, ``D`` from 1 to 64 (register DELAY).
- An entry packs the ``H`` lane codes and the slot counter: bits ``[7h+6:7h]`` hold lane ``h``'s code and ``[7H+4:7H]`` hold ``c``. At ``H`` = 32 that is 229 of the 256 bits of the four macros.
- Macro ``m`` holds entry bits ``[64m+63:64m]``.
- One write and one read take place at every clk_half edge. The 64 entries form a circular buffer.
- A register behind the read port holds the output. For ``D`` of 2 or more the read address trails the write address by ``D - 1``. For ``D`` = 1 a bypass register takes the write data, and the output register takes it from there one edge later.
- No clk_half edge therefore reads and writes the same macro address.
- Each entry has a valid flip-flop outside the macros. Valid flip-flops are all cleared in every state except SAMPLE and DRAIN (section 5).
- A frame written at clk_half edge ``E`` leaves the delay line, and is paired with the mask flops, at the ``D``-th clk_half edge after ``E``.

4.3 Flip mask
~~~~~~~~~~~~~

- ``dec_flip`` is captured by 288 mask flops at every clk_half edge.
- The mask captured at the ``D``-th clk_half edge after edge ``E`` must hold the flips of the frame written at ``E``.
- The decoder aligns its mask to that rule by the value of DELAY. The mask is ignored outside SAMPLE and DRAIN.

4.4 Histogram lanes
~~~~~~~~~~~~~~~~~~~

- Each lane owns one ``fakeregfile_128x64`` bank with one entry for each soft code.
- Bank entry: ``count`` on ``[63:40]`` (24 bits), ``msb_flips`` on ``[39:20]`` (20 bits), ``lsb_flips`` on ``[19:0]`` (20 bits). Every field saturates at its maximum.
- A valid frame from the delay line gives each lane one update: its code, and the two flip bits of its slot from the mask flops.
- Update: count + 1, msb_flips + MSB flip, lsb_flips + LSB flip, each saturating.
- Read-modify-write: the bank is read at clk_half edge ``k`` with the code as address, the sum is formed in cycle ``k``, and it is written at edge ``k+1``.
- Forwarding: when updates ``k`` and ``k+1`` are both valid and have the same code, update ``k+1`` takes the sum of update ``k`` from a register instead of the bank. The bank read of that cycle is discarded, since it meets the write of the same address.
- FLUSH and DUMP clear the forwarding register's valid flag, so a sum is never forwarded across windows.
- A FLUSH clear that meets the write of an update still in flight wins and writes 0. Such an update belongs to a window that a sync pulse or freeze discarded.
- Each lane takes at most one update per clk_half cycle, without stalls.

5. Window sequencer
-------------------

The sequencer runs on clk_qtr.
Its counts below are clk_qtr cycles; a state change takes effect at a clk_qtr edge.

.. list-table::
   :header-rows: 1

   * - State
     - Length
     - Work
   * - WAIT_SYNC
     - until the first sync pulse after reset
     - as FLUSH; ``eq_upd_req`` is held low; ``eq_frz_req`` reaches the freeze flop through a synchroniser, and a freeze is acknowledged while CONTROL bit 5 is 1 and starts no FLUSH (section 6.4); ``eq_upd_ack`` and ``dec_flip`` are ignored
   * - FLUSH
     - 64
     - writes 0 to bank entries 0 to 127 of every lane, two per cycle, with reads off; takes pending DELAY and WINDOW
   * - SAMPLE
     - 128 x WINDOW
     - the sampler writes valid frames; lanes update
   * - DRAIN
     - 33
     - the sampler writes invalid frames; the last valid frames leave the delay line and their updates complete
   * - DUMP
     - 136
     - entry ``e`` of every bank is read and cleared in cycle ``e`` (0 to 127); the LMS engine sums and steps; 8 cycles for its pipeline
   * - UPDATE
     - 1, or until the load
     - raises ``eq_upd_req`` when a load is due; then SAMPLE, or FLUSH if a sync pulse or freeze was latched

- The window's frames are exactly the first ``256 x WINDOW`` frames written in SAMPLE, so a window counts ``256 x WINDOW`` updates in each lane.
- WINDOW and DELAY take their pending values on entry to FLUSH and on entry to SAMPLE.
- The windows-done counter steps at the end of every DUMP.

5.1 Events
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - In WAIT_SYNC, FLUSH or SAMPLE
     - In DRAIN, DUMP or UPDATE
   * - sync pulse
     - FLUSH from its start
     - latched; FLUSH when UPDATE ends
   * - ``eq_frz_req`` high
     - FLUSH (window discarded); FLUSH repeats while it stays high. In WAIT_SYNC no FLUSH: the sequencer waits for a sync pulse
     - latched; FLUSH when UPDATE ends
   * - reset
     - WAIT_SYNC
     - WAIT_SYNC

A sync pulse during WAIT_SYNC leads to FLUSH once the dividers have the new phase (section 7.3).

5.2 Cycle relations
~~~~~~~~~~~~~~~~~~~

``E0`` is the clk_sym edge at which the sync port flop takes a 1, ``Q`` a clk_qtr edge, and ``A`` the first clk_qtr edge at which the ``eq_upd_ack`` input flop holds 1.

.. list-table::
   :header-rows: 1

   * - Relation
     - Cycles
   * - sync pulse to FLUSH entry
     - FLUSH starts at the clk_qtr edge ``E0+4`` (from WAIT_SYNC, FLUSH or SAMPLE)
   * - SAMPLE entry at ``Q`` to first valid frame
     - written at the clk_half edge ``Q+2`` clk_sym cycles; the last is written at the edge that enters DRAIN
   * - UPDATE entry to ``eq_upd_req``
     - rises at the entry edge when a load is due and the freeze and acknowledge input flops are 0; otherwise one clk_qtr edge after both read 0. A CONTROL write with bit 4 that the core executes at the entry edge raises it one clk_qtr edge later, and UPDATE waits for that load
   * - ``A`` to the active-table change
     - load issued at ``A+1``; ``load_strobe`` high from clk_sym edge ``(A+1)+1`` to ``(A+1)+2``; tables change at ``(A+1)+2``
   * - ``A`` to ``eq_upd_req`` falling
     - ``A+2``, where UPDATE ends
   * - ``rst_n`` release to the first divided edge
     - ``R`` is the first clk_sym edge at which the reset synchroniser samples ``rst_n`` high; ``rst_sym`` falls at ``R+2``, the dividers leave ``s = 0`` at ``R+3``, and the first clk_half and clk_qtr edge out of reset is ``R+18``, where the sequencer starts in WAIT_SYNC
   * - ``rst_n`` assertion to the dividers stopping
     - ``R0`` is the first edge at which the synchroniser samples ``rst_n`` low; all three core resets assert at ``R0+2``; the dividers run to ``R0+18`` and park at ``s = 0`` by ``R0+21``

``rst_n`` must be held low for at least 48 clk_sym cycles, three clk_ring cycles, so that the ring node's reset has set its request toggle before the core leaves reset and copies it.
The sync port flop is held in reset until the divided domains leave reset, so sync pulses are taken from edge ``R+18`` on.

6. LMS engine and table load
----------------------------

6.1 Sums
~~~~~~~~

During DUMP the engine takes entry ``e`` of every bank and sums it over the ``L`` lanes of each phase.
For phase ``p``, bit ``b`` and half-segment ``h`` (codes ``8h`` to ``8h+7``, so ``h = 2g`` is the lower half of segment ``g``):

- ``F = sum of the bit's flips`` over the codes of ``h`` and the lanes of ``p``.
- ``P = sum of count(c) * q(|llr_b(c)|)`` over the codes ``c`` of ``h``, where ``count(c)`` is summed over the lanes and ``llr_b`` is the LLR that the shadow table gives for bit ``b`` and code ``c``.
- ``e_h = sign(65536 * F - P)``, which is -1, 0 or +1.

``q(n)`` is ``floor(65536 / (1 + exp(n / 4)) + 0.5)``, the flip probability of an LLR of ``n`` steps with a step of 1/4 nat, in units of 2^-16:

.. list-table::
   :header-rows: 1

   * - n
     - q(n)
   * - 0 to 7
     - 32768, 28693, 24743, 21025, 17625, 14595, 11955, 9702
   * - 8 to 15
     - 7812, 6249, 4971, 3938, 3108, 2446, 1921, 1506
   * - 16 to 23
     - 1179, 922, 720, 562, 439, 342, 267, 208
   * - 24 to 32
     - 162, 126, 98, 77, 60, 47, 36, 28, 22

6.2 Step
~~~~~~~~

Once the dump has passed the 16 codes of segment ``g``, the engine steps that segment of every phase and bit in the shadow table.
With gain ``G`` (CONTROL), ``acc(f)`` the unrounded sum of section 3.2 for the segment's unstepped entry, and ``sgn`` giving -1, 0 or +1:

- ``s_lo = sgn(acc(4))`` and ``s_hi = sgn(acc(12))``, where a zero is replaced by the segment's Gray sign
- ``d_lo = -s_lo * e_(2g) * G``
- ``d_hi = -s_hi * e_(2g+1) * G``
- ``offset' = clamp(offset + d_lo, -128, 127)``
- ``slope' = clamp(slope + sgn(d_hi - d_lo) * G, -128, 127)``

The Gray sign is the sign that the Gray map of section 3.2 gives the segment's LLRs. It equals the sign of ``acc(4)`` and ``acc(12)`` in the default table of section 3.3.

.. list-table::
   :header-rows: 1

   * - Bit
     - Gray sign -1
     - Gray sign +1
   * - MSB
     - segments 0 to 3 (codes 0 to 63)
     - segments 4 to 7 (codes 64 to 127)
   * - LSB
     - segments 0, 1, 6 and 7 (codes 0 to 31 and 96 to 127)
     - segments 2 to 5 (codes 32 to 95)

An LLR whose segment sees more flips than it predicts moves toward zero, and one that sees fewer moves away from it.
Where ``acc(4)`` or ``acc(12)`` is 0, that half's ``d`` points along the Gray sign when the half sees fewer flips than it predicts, and against it when it sees more.
Predictions use the unstepped entries, since a segment is stepped only after its own codes.
The engine steps nothing when CONTROL's enable is 0 or ``G`` is 0; both are taken at the start of DUMP.
A step whose unclamped result lies outside -128 to 127 sets the sticky saturation flag, even where the field was already at its limit and does not change.

6.3 Load
~~~~~~~~

A load copies all eight shadow tables into the active tables on one clk_sym edge, so all 72 mappers switch on the same word.

- A load is due at UPDATE when the LMS changed any entry, or when the ring requested one (CONTROL bit 4).
- ``eq_upd_req`` rises at the clk_qtr edge that enters UPDATE, unless ``eq_frz_req`` is high. Then UPDATE waits, with ``eq_upd_req`` low, until the freeze is released.
- ``eq_upd_req`` never rises while ``eq_upd_ack`` is high.
- Let ``A`` be the first clk_qtr edge at which the ``eq_upd_ack`` input flop holds 1. The load is issued at edge ``A+1`` (clk_qtr), and the active tables change at the second clk_sym edge after ``A+1``.
- The first word that uses the new table is the one captured into S1 at that clk_sym edge.
- ``eq_upd_req`` falls at clk_qtr edge ``A+2``, and UPDATE ends there.
- An acknowledged update always loads, whether a freeze arrived or not.
- The shadow and active tables are therefore equal at the start of every window, except after a seed write, which changes the shadow alone until the next load.

6.4 Freeze
~~~~~~~~~~

- ``eq_frz_ack`` is high when the freeze flop is high, ``eq_upd_req`` is low, and no acknowledged load is pending. It is a registered output.
- The freeze flop takes ``eq_frz_req`` directly, except in WAIT_SYNC, where it takes it through a two-flop clk_qtr synchroniser. There a pin change that the synchroniser's first stage takes at clk_qtr edge ``Q`` reaches the freeze flop at ``Q+2``, and ``eq_frz_ack`` follows at ``Q+3``, two edges later than from FLUSH on. The first edge that takes the pin directly is the one after FLUSH entry.
- In WAIT_SYNC the acknowledge can rise only while CONTROL bit 5 is 1, its reset value. Once high, it stays high until the freeze flop falls, whatever bit 5 then holds, so the next state is ``freeze & !eq_upd_req & (state != WAIT_SYNC | bit5 | eq_frz_ack)``.
- A CONTROL write that the core executes at clk_qtr edge ``W`` sets bit 5 at ``W``, and the acknowledge follows it from ``W+1``.
- A freeze discards the window in progress (section 5.1) and blocks a new request. It never blocks an acknowledged load.
- Both handshakes are four-phase: req rises, ack rises, req falls, ack falls.

7. Clocks, reset and scan
-------------------------

7.1 Clocks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_sym``
     - pin
     - 677.5 ps
     - mapper, tables (active), sampler, clock generation
   * - ``clk_half``
     - divide by 2 of clk_sym
     - 1,355 ps
     - mask flops, delay line, histogram lanes
   * - ``clk_qtr``
     - divide by 4 of clk_sym
     - 2,710 ps
     - sequencer, LMS engine, shadow tables, control registers, eq handshakes
   * - ``clk_ring``
     - pin
     - 10 ns
     - ring node

- A two-bit divider state ``s`` on clk_sym, placed near the clock root, steps 0, 1, 2, 3.
- clk_half is clk_sym through a clock gate that passes the edges entering ``s = 0`` and ``s = 2``. clk_qtr is clk_sym through a clock gate that passes the edge entering ``s = 0``. Both clocks therefore rise together on the clk_sym edge that enters ``s = 0``.
- Each divided clock is high for half a clk_sym period after each of its rising edges. Only rising edges are used.
- Because the divided clocks are clk_sym gated, they rise in the same simulation step as clk_sym, so a zero-delay simulation of the RTL or of a netlist samples data at a common edge as the silicon does.
- The clk_sym logic takes the divided phase from a phase counter on the balanced clk_sym tree, never from the divider flops.
- In shift mode (``scan_mode`` = 1) both divider clock gates pass every clk_sym edge, so every domain except clk_ring shifts on clk_sym. clk_ring shifts on its own pin.

7.2 Crossings
~~~~~~~~~~~~~

- clk_sym, clk_half and clk_qtr are synchronous and every path between them is timed in a single cycle of the faster clock.
- The shadow-to-active load is a single-cycle path from clk_qtr to about 2,048 clk_sym flops.
- clk_ring is asynchronous to the others. Requests cross by a held word and a toggle through a two-flop synchroniser, and so do replies.
- Until the first common clk_qtr edge after the first sync pulse that follows a reset (``E0+4``, where FLUSH starts), the equalizer's clk_qtr phase need not be the block's, so ``eq_frz_req`` and ``eq_frz_ack`` are asynchronous. ``eq_frz_req`` then enters through the two-flop synchroniser ``u_ctrl.u_freeze_sync`` (section 6.4), and the equalizer must synchronise ``eq_frz_ack``. From that edge on both are single-cycle clk_qtr paths. A core-only reset (section 7.4) returns the sequencer to WAIT_SYNC, and the same holds until the next sync pulse.
- ``rst_n`` enters through two-flop synchronisers into clk_sym and clk_ring.

7.3 Sync pulse and divider phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``sync_pulse`` is captured by a port flop on the balanced clk_sym tree. Let ``E0`` be the clk_sym edge at which that flop takes a 1.
- The phase counter goes to 1 at edge ``E0+1`` and counts on modulo 4. The first common rising edge of clk_half and clk_qtr after the pulse is ``E0+4``, and then every fourth edge.
- The divider reaches the counter's phase by holding its state for up to three clk_sym cycles. It never skips a state, so a divided clock cycle is stretched and never shortened.
- The decoder and the equalizer align to the same sync pulse by this rule.
- A sync pulse that agrees with the current phase changes no clock edge. It still restarts the window through FLUSH.

The divider-phase testbench run (``make divider-phase``) checks every rising edge of clk_half and clk_qtr at the clock-gate outputs against this rule, on the RTL and on the routed netlist.
Four of its lines, from the routed netlist of the release layout (run D1 has the whole run and the mutants that it kills):

.. code-block:: text

   1 after reset, no sync   R = edge 65, first clk_half edge R+4, first common edge R+6 | PASS
   2 first sync after reset E0 = edge 105, first common edge E0+4 | cycles clk_half 2 to 4, clk_qtr 4 to 6 | PASS
   3 in-phase resync        E0 = edge 145, first common edge E0+4 | cycles clk_half 2, clk_qtr 4 | PASS
   4c resync 3 cycles off   E0 = edge 271, first common edge E0+4 | cycles clk_half 2 to 5, clk_qtr 4 to 7 | PASS

After reset with no pulse, the first common edge is ``R+6``, with ``R`` as in section 5.2.

7.4 Reset
~~~~~~~~~

- Every flip-flop has a synchronous reset or none, since ASAP7's scan flops have no asynchronous one.
- ``rst_n`` reaches only the two reset synchronisers.
- When the clk_sym reset asserts, the clk_half and clk_qtr resets assert at once, and the dividers keep running for 16 clk_sym cycles, so that the clk_half and clk_qtr registers and the eq outputs clear.
- The dividers then hold ``s = 0`` until the clk_sym reset releases.
- After release the dividers start at ``s = 0``, and the clk_half and clk_qtr resets release about 16 clk_sym cycles later, so that the first divided edge out of reset is a common rising edge.
- The sequencer then waits in WAIT_SYNC for a sync pulse.
- In reset, ``llr_out`` is 0 and the slicer port flops hold 0. The mapper stages in between are not reset and hold defined values from the fourth reset cycle on.
- Registers, tables and counters take their reset values. The banks and the delay line are not reset; FLUSH clears the banks before use.
- The ring node has a reset synchroniser of its own (section 7.2), so its reset starts and ends later than the core's. The core is the clk_sym, clk_half and clk_qtr logic.

``R0`` and ``R`` are the first clk_sym edges at which the core's synchroniser samples ``rst_n`` low and high (section 5.2).
``L0`` and ``N0`` are the first clk_ring edges at which the node's synchroniser samples it low and high.
Because ``rst_n`` is the only reset input, no port can reset one domain alone.
The clk_sym reset always comes with the clk_half and clk_qtr resets, which assert on the same edge (``R0+2``) and release 15 clk_sym cycles after it (``R+17``).
With ``rst_n`` low for the required 48 clk_sym cycles, the core and node resets overlap, and the core enters and leaves reset before the node.
A domain is alone in reset, or alone out of it, only in the spans below.

.. list-table::
   :header-rows: 1

   * - Span
     - Core
     - Ring node
     - At the ports
   * - ``R0+2`` to ``L0+2``, from 1.4 to 2.0 ns until 20 to 30 ns after ``rst_n`` falls
     - in reset
     - running
     - The node passes frames for other nodes. A reply that leaves the node before ``L0+2`` carries the value that the core sampled before its reset. A request that the node takes in this span is not executed, and the node's reset cancels the reply to a read.
   * - ``R+2`` to ``R+17``
     - clk_sym running, clk_half and clk_qtr in reset
     - in reset
     - S1 takes ``slc_soft`` from ``R+3``, and ``llr_out`` carries the LLRs of code 0 in the default table (``0x830`` in every symbol) from ``R+3`` to ``R+6``. The sync port flop holds 0, so a pulse captured at ``R+17`` or earlier is ignored. The eq outputs are 0, and ``dec_flip`` and the eq inputs are ignored.
   * - ``R+18`` to ``N0+2``, from 12.2 to 12.9 ns until 20 to 30 ns after ``rst_n`` rises
     - running in WAIT_SYNC
     - in reset
     - ``ring_o_vld`` is 0 and every ring word is dropped, so the core receives no request.
   * - ``N0+2`` to ``N0+5`` or later
     - running
     - out of reset
     - The node drops ring words until its view of the core's readiness, two clk_ring edges behind the core, is set and an idle word has passed. A header at ``N0+4`` is dropped, and the first header that the node takes is at ``N0+5`` at the earliest.

A pulse on ``rst_n`` shorter than 48 clk_sym cycles is outside this specification.
One that no clk_ring edge samples resets the core alone.
It is at most 14 clk_sym cycles long, and the dividers park only after 16 cycles of the clk_sym reset, so they keep their phase: the clk_half and clk_qtr resets release at the first clk_sym edge from ``R+17`` on that enters divider state 3, and the first divided edge out of reset is the first common edge from ``R+18`` on, at ``R+18`` to ``R+21``.
The node then keeps its state, the overrun flag included, and a read in flight is answered with the data of the last read that the core completed, since the reply data register has no reset (run T1 shows it with an 8-cycle pulse, outside the twelve bench runs). The node then drops ring words, also those of frames for other nodes, until it sees the core ready and an idle word.

The ``reset`` and ``reset_reply`` testbench runs check the cases below against the reference model.
Every run also checks ``llr_out`` and ``ring_o_*`` through its first reset.
The ``freeze``, ``reset`` and ``seeds`` runs go on with parts that each start with a full reset.
``freeze`` holds a freeze from that reset into WAIT_SYNC, and after a second full reset raises and releases freezes in WAIT_SYNC 0 to 3 clk_sym cycles before a clk_qtr edge.
``reset`` checks CONTROL bit 5 against freezes in WAIT_SYNC, a full reset in a freeze and a core-only reset in a freeze in each divider phase. Its part is the only bench run that drives a reset shorter than 48 clk_sym cycles.
``seeds`` steps the eight MSB segments of phase 0 from LLR 0 (section 6.2).

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
     - Bench run
   * - clk_sym reset in the middle of a window, and while ``eq_upd_req`` is high
     - ``llr_out`` is 0 from ``R0+3``. ``eq_upd_req`` and ``eq_frz_ack`` are 0 from the first clk_qtr edge in reset, and no load follows.
     - ``reset``
   * - Slicer words in reset and the first word after it
     - ``llr_out`` carries the LLRs of code 0 from ``R+3`` to ``R+6``, so no word of the reset reached S1. The word captured at ``R+3`` leaves at ``R+7`` with the LLRs that the model gives.
     - ``reset``
   * - eq inputs in reset
     - ``eq_upd_ack`` high in reset starts no load, and ``eq_frz_req`` high in reset raises no ``eq_frz_ack``.
     - ``reset``
   * - Sync pulse at the end of the divided-clock reset
     - A pulse captured at ``R+17`` is ignored, so no window starts and STATUS bit 14 reads 0. A pulse captured at ``R+18`` starts FLUSH at ``R+22``.
     - ``reset``
   * - eq and mask inputs in the first divided cycle
     - A freeze held across the release is taken by the synchroniser at ``R+18`` and acknowledged at ``R+30``, with CONTROL bit 5 at its reset value. An acknowledge captured only at ``R+18`` has no effect. ``dec_flip`` is all ones from the reset until the first frame after the sync pulse is due, and the windows that follow match the model.
     - ``reset``
   * - Ring node entering reset in mid-traffic
     - A frame for the next node with its header at ``L0`` passes while the core alone is in reset. A read whose data word enters at ``L0-2`` gets no reply. ``ring_o_*`` is idle from ``L0+2``, and a frame inside the reset is dropped.
     - ``reset``, and the idle check in every run
   * - Ring node leaving reset
     - A frame with its header at ``N0+1``, in reset, and a write with its header at ``N0+4``, before an idle word, are dropped. The write has no effect, since WINDOW then reads 1.
     - ``reset``
   * - First ring access after reset
     - A read with its header at ``N0+5`` is taken and answered with the reset value of DELAY, 20, although DELAY held 16 before the reset. The read of CONTROL that follows returns its reset value.
     - ``reset``
   * - Reply in the last two clk_ring cycles before the node's reset
     - A reply whose data word leaves at ``L0`` or ``L0+1`` carries the value read.
     - ``reset_reply``
   * - Reset alone with no sync pulse after it
     - The sequencer holds WAIT_SYNC with adaptation enabled, and STATUS reads 0.
     - ``reset``

7.5 Scan
~~~~~~~~

- Every flip-flop is a scan flop. Every functional flop is in one of 16 chains, each within one clock tree, and the spare flops of section 9.1 are in none.
- Clock gates are ICG cells with the test enable on ``scan_en``.
- Macro read and write enables are held off while ``scan_en`` is 1.
- No chain ends on a synchroniser's first stage.

8. Ring node and registers
--------------------------

8.1 Frames
~~~~~~~~~~

The ring is a 16-bit bus at 100 MHz.
A frame is two consecutive words with ``ring_i_vld`` high.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0 (header)
     - [15:14]
     - op: 00 write, 01 read, 10 read reply, 11 reserved
   * -
     - [13:10]
     - hop count
   * -
     - [9:0]
     - register address
   * - 1
     - [15:0]
     - write data, reply data, or 0 in a read

- A word on ``ring_i_*`` in the clk_ring cycle that ends at edge ``m`` is on ``ring_o_*`` from edge ``m``.
- A write or read with a hop count above 0 passes with the count lowered by one. Replies pass unchanged, and so does a frame with op 11.
- A write or read with a hop count of 0 is taken: both words leave as idle (``ring_o_vld`` = 0, data 0).
- The reply to a read (op 10, hop count 0, the same address) leaves as two words once the core has answered.
- The controller keeps one read outstanding on the whole ring: after a read it sends nothing until the reply has come back. A word that arrives while the node sends a reply is lost, and the sticky overrun flag is set.
- The node takes no frame while the core is in reset. It drops every word then, and after its own reset or the core's it drops words until an idle word has passed, so that a frame cut by a reset is never read from its data word. A controller sends frames once the reset has ended.
- The node decides on a taken request at its data word, and takes at most one request at a time. A request that arrives while the previous one is still with the core is dropped and sets the overrun flag.
- A reply starts only at a frame boundary. A frame that arrives during a reply is lost whole and sets the overrun flag.
- Frames to one node need two idle words after a write frame, since a write is acknowledged by the core through the synchronisers.

8.2 Register map
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x000
     - CONTROL
     - [0] adaptation enable, [3:1] gain G, [4] load request, [5] acknowledge before sync
     - enable 0, G 1, bit 5 1
     - read/write; bit 4 reads 1 until the requested load is done
   * - 0x001
     - WINDOW
     - [7:0] window length in units of 256 clk_half cycles; 0 acts as 1
     - 1
     - read/write; a write waits in a pending register
   * - 0x002
     - DELAY
     - [6:0] delay ``D``; 0 acts as 1, above 64 as 64
     - 20
     - read/write; a write waits in a pending register
   * - 0x003
     - STATUS
     - [7:0] windows done, [8] frozen, [9] saturation, [10] write pending, [11] seed refused, [12] load pending, [13] update request, [14] synced, [15] ring overrun
     - 0
     - read; writing 1 clears bits 9, 11 and 15
   * - 0x200 to 0x3FF
     - tables
     - address [8] 1 shadow, 0 active; [7:5] phase; [4] bit (0 MSB); [3:1] segment; [0] 0 offset, 1 slope
     - section 3.3
     - read returns the field sign-extended; a write to a shadow field is a seed write

- Reads of WINDOW and DELAY return the last value written.
- Other addresses read 0 and ignore writes.
- A seed write is accepted only while the enable is 0, the sequencer is not in DUMP, ``eq_upd_req`` is low, and no load is pending or in progress. Otherwise it is refused and sets the seed-refused flag. A seed write raises no request.
- Writing 1 to the load request asks for a load of the shadow tables at the next UPDATE, through the same handshake.
- DELAY's reset value of 20 suits a decoder with a latency of 17 clk_half cycles (integration notes, section 4).

9. Floorplan
------------

The outline is a rectangle, north-south 1.2 times east-west, sized to 63% utilisation of cells and macros over the core at the start of placement, with every flop counted at its scan flop's area.
It was derived from release 1.0's synthesised netlist, and the floorplan takes it as fixed: a die of 185.382 x 222.21 um, a core of 3,393 sites by 815 rows (183.222 x 220.05 um) and a 1.08 um margin.
The chip's floorplan, pins and pin order therefore stay those of release 1.0, and the spare-cell islands of section 9.1 take their room from the outline's whitespace.
The derivation below is the original one, from the flow of commit ``7a6748e``; release 1.0's final netlist gave a core 0.43 um narrower and 0.54 um shorter, which is the fixed outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cells at scan flop area
     - 15,562 um2
     - synthesis of the RTL at H = 32
   * - macros
     - 9,925 um2
     - 32 banks of 8.36 x 33.6 um and 4 delay macros of 8.36 x 28.0 um
   * - core
     - 183.65 x 220.59 um
     - (15,562 + 9,925) / 0.63 = 40,456 um2 at 1.2 : 1, rounded up to whole sites and rows
   * - die
     - 185.81 x 222.75 um, 41,390 um2
     - core plus a 1.08 um margin on each side
   * - south strip
     - 20 um
     - clock root, resets, sequencer, ring node
   * - bands
     - 4 of 50.1 um
     - (220.59 - 20) / 4 = 50.1 um
   * - macro slots
     - 15.96 um apart
     - 9 macros a band between 20 um keep-outs: (183.65 - 40) / 9
   * - port strips
     - west 4.00 um, east 6.70 um
     - the port flops, their reset gates, inverters and port buffers at half fill (west 272 um2, east 643 um2 over 200 um of rows)

- Four bands, north to south, serve phases (0,1), (2,3), (4,5) and (6,7). Each holds a row of four banks, its delay macro and four more banks, each with its lane logic in the channel west of it, since the macro pins lie on the macros' west edges.
- Macro origins lie on a 2.16 um grid in y (8 rows and 45 M4 pitches), so that every M4 macro pin lies on an M4 track.
- Port flops are placed first, in two columns at their pins' rows, and held with their buffers in exclusive strips along the west and east edges. Every port flop lies within 10 um of its pin.
- The divider and its two clock gates are held in a 6 x 4 um box at clk_sym's pin, at the centre of the south edge, so that the divided clocks branch from the clk_sym tree at its root.
- clk_sym's root buffer stands at the pin and drives the trunk and the divider cells directly. A clock buffer that is left on the root net with one clock buffer as its only load is taken out, since it adds one level to every clk_sym register (25 ps at SS, run CT1).
- Once the tree is built, a divided clock whose registers lead clk_sym's at FF by more than 2 ps gets up to three buffers behind its clock gate, each picked by trial from four SLVT sizes as the one that leaves the two means nearest. In scan shift every register but the ring's is clocked from clk_sym and the port budgets count from the mean of them all, so a clk_half 13 ps ahead of clk_sym moved that mean 2.6 ps early and took as much hold from the slicer inputs in shift.
- Local density is at most 70% in every 10 um bin at placement.
- Signals route on M2 to M7 (M1 stays inside the cells); clock wires on M5 to M7. M8 and M9 carry power, with the block's supply pins on M9.
- Power grid: M1 and M2 rails; M5 and M6 straps, also over the macros, whose supply stripes are on M4; M7, M8 and M9 straps.

9.1 Spare-cell islands
~~~~~~~~~~~~~~~~~~~~~~

The block holds islands of spare cells, so that a later change can be made in metal only.
Each island holds one fixed mix in two abutted rows, about 3.5 x 0.54 um, and every cell of it is named ``spare_NNN_ROLE``:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Serves
   * - ``flop_0``, ``flop_1``
     - SDFHx1 (LVT), the flop that scan uses
     - a new register, a sticky status bit, a retimed enable
   * - ``inv_1``, ``inv_3``
     - INVx1, INVx3
     - an inverted polarity, a constant one from the tie net
   * - ``buf_2``, ``buf_4``
     - BUFx2, BUFx4
     - a repeater or a hold delay
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - a gate in a register's D cone, a new reset value, an enable
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - a two-input mux or a gated load
   * - ``xor2``
     - XOR2x1
     - a polarity under control, a compare bit
   * - ``tielo_0``
     - TIELOx1
     - the island's tie net

- Every input but a flop's clock is tied to the island's own TIELO, and every output is open. Gates and the tie cell are dont_touch and FIRM; the flops are FIRM only, since the tree stages connect their clock pins.
- Each island's flops take the clock domain that most ungated flops within 12 um of the island use, else the nearest ungated flop's (clk_sym, clk_half, clk_qtr or clk_ring), so that a new register near its group needs no new clock wire and no enable.
- The spare flops stay out of the tree builder's clustering, since they carry no data. Once the tree is built, each is hung on the nearest leaf net of its domain whose registers are clocked within 10 ps of their clock's mean arrival, or on the nearest leaf of its domain where no such leaf lies within 20 um. The clock check reports their arrival apart from the domains' skew.
- The spare flops are in no scan chain. Their D, SI and SE inputs are tied low, so in a chain they would add only constant bits, and an ECO that takes one would have to restitch a chain and change its length. A flop that an ECO uses is therefore not scan-tested, and the ECO's run record must say so.
- Islands lie on a checkerboard of 24 um, every other point of a square grid, which puts every point of the core within 24 um (Manhattan) of an island. A grid point inside a keep-out takes the nearest free place, and a logic cell still beyond 24 um of every island after global placement gets an island of its own. The rule is that every logic cell lies within 25 um of an island, Manhattan distance from the cell's centre to the island's outline; the 1 um between plan and rule covers legalisation and later buffers.
- Islands are denser where late changes land most often. The south strip (clock generation, resets, control, LMS engine, ring node) gets islands every 12 um along its middle where none lies within 12 um. The ring node, the control and status registers, the LMS step logic and the histogram lanes' control registers each get an island at the centre of every 24 um bin that holds four or more of their flops and has no island within 12 um.
- An island does not take a 10 um bin of the density check over 64.7% at global placement, or 62.9% for a bin with under half its area in rows. These are the 70% limit less the largest rise of release 1.0's bins from global to detailed placement (5.3 and 7.1 points).
- Islands keep 1 um clear of the macro halos and of the port strips along the west and east edges, and 20 um clear of the clock root box, so that the divider's clock gates stay at the root of the clk_sym tree.
- The stage finds every place by query (macros, port-strip regions, the clock root region, rows, taps and register groups), after global placement and scan stitching and before detailed placement, and writes the islands with their clock and reason to ``spare_islands.txt`` among the flow's reports.
- The flow's checks count the spare cells apart from the logic cells: the floorplan check gives utilisation with and without them, and the SLVT check its share both ways.

- A metal-only change takes free cells of islands within 25 um of the registers that it changes. It moves their inputs from the tie net to its own nets, connects their outputs, and routes the touched nets again in metal only, so that no cell is added, moved or resized (integration notes, section 10).

.. figure:: images/spare_cells.png
   :width: 60%

   Spare-cell islands (highlighted) over the placed cells and macros of the release layout.

10. Budgets
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Clock
     - Room
   * - slicer pin to S1, S5 to LLR pin
     - clk_sym
     - 216 ps
   * - S1 to S2, active table to S2
     - clk_sym
     - 657 ps
   * - shadow to active
     - clk_qtr to clk_sym
     - 657 ps
   * - ``dec_flip`` pin to mask flop
     - clk_half
     - 704 ps
   * - read-modify-write with forwarding
     - clk_half
     - 1,314 ps
   * - sync pin to port flop
     - clk_sym
     - 317 ps
   * - eq pins
     - clk_qtr
     - 1,274 ps
