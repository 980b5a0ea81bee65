Design review
=============

The plan was reviewed before design work by reading only, against the Hickory-LCAL requirements.
A second review of the plan added six cases (R1 to R6).
Rows P1 onwards are faults found later, by the project's own runs or by cases worked through the design.
Rows W1 to W10 come from the review of the release 2.1 change (a freeze acknowledged before the first sync pulse, with CONTROL bit 5), held before its patch was written by a reviewer who had no part in the change and read only the requirements, the interface description and the change's plan.
Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or layout run that shows it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - D1
     - A freeze while ``eq_upd_req`` is high deadlocks both handshakes when loads are held during a freeze.
     - high
     - An acknowledged update always loads. A freeze blocks only a new request. ``eq_frz_ack`` needs no request and no acknowledged load pending (specification 6.3, 6.4).
     - ``freeze``
   * - D2
     - A delay of 64 reads and writes one macro address on every clk_half edge.
     - high
     - A register behind the read port; macro distance ``D - 1``; ``D`` = 1 by bypass (4.2). The macro model corrupts a same-address read.
     - ``delay``
   * - D3
     - A load requested per segment loads partial tables up to eight times per dump.
     - high
     - One request after the last segment's step, only if an entry changed or the ring asked (6.3).
     - ``workload``, ``gain0``
   * - D4
     - The divided-clock domains never see a reset edge, since the divider stops in reset.
     - high
     - Divided-clock resets come from clk_sym flops and release 16 clk_sym cycles after the dividers start (7.4).
     - ``reset``; four-state reset simulation
   * - D5
     - Windows start on banks and delay-line flags that hold stale or power-up values.
     - high
     - FLUSH after reset, sync and freeze; events during DRAIN, DUMP or UPDATE are latched (5, 5.1).
     - ``reset``, ``sync``, ``freeze``
   * - D6
     - ``sync_pulse`` captured by the early-clocked divider misses its 340 ps budget by 23 to 173 ps.
     - high
     - A port flop on the balanced tree; clk_sym logic reads a phase counter, never the divider flops (7.3).
     - sign-off slack and clocks checks; ``sync``
   * - D7
     - A slope step that ignores the LLR's sign drives segment 1 or 6 to a rail every window.
     - high
     - Each half-segment's step carries ``-sgn(acc)``, and a zero centre takes the segment's Gray sign (6.2, row P4).
     - model unit test (convergence); ``workload``
   * - D8
     - Forwarding without valid adds the last count of the previous window to the first update of the next.
     - medium
     - Forward only between valid updates with equal codes; FLUSH and DUMP clear the forward flag (4.4).
     - ``forwarding``
   * - D9
     - Ring writes of DELAY or WINDOW take effect mid-window.
     - medium
     - Pending registers, taken at FLUSH entry and SAMPLE entry (5, 8.2).
     - ``ring``
   * - D10
     - The outline was sized before the scan swap, giving 67% instead of 63% utilisation.
     - medium
     - Utilisation counts every flop at its scan flop's area (9).
     - utilisation check on the floorplan; density map at placement
   * - D11
     - The divided-clock phase at the boundary was undefined, so the decoder could frame the mask one word off.
     - high
     - The first common rising edge after a sync pulse is ``E0+4`` (7.3).
     - ``sync``
   * - R1
     - After a reset alone the block adapted on an arbitrary divided-clock phase until a sync pulse arrived.
     - high
     - WAIT_SYNC after reset holds the eq outputs low and ignores ``dec_flip`` and the eq inputs until the first sync pulse (5, 7.4).
     - ``reset``
   * - R2
     - With ``D`` = 64, a window after a load counted up to 64 frames that were mapped with the old table.
     - high
     - Delay-line valid flags clear outside SAMPLE and DRAIN, so a window counts only frames written after its start (4.2, 5).
     - ``delay``
   * - R3
     - A load acknowledged during a seed write sequence made a half-written table active.
     - high
     - A seed write is accepted only with adaptation off, no request and no load pending; otherwise it is refused and flagged (8.2).
     - ``ring``
   * - R4
     - ``eq_upd_req`` and ``eq_frz_ack`` kept stale values through reset, because clk_qtr stops.
     - high
     - The divided-clock resets assert first, and the dividers stop 16 clk_sym cycles later (7.4).
     - ``reset``
   * - R5
     - Scan capture across clock domains was timed in neither mode.
     - medium
     - The shift mode's constraints set only ``scan_mode`` by case analysis, so capture paths are timed in shift mode at both corners.
     - sign-off slack in shift mode
   * - R6
     - A read reply could collide with a passing frame on the ring.
     - medium
     - One outstanding read on the whole ring; a word that meets a reply is lost and flagged (8.1).
     - ``ring``
   * - P1
     - A sync pulse that ends SAMPLE starts FLUSH while the last update of the discarded window is still being written. The first clear (entry 0) met that write and stored the update's sum, so codes 0 to 15 carried discarded counts into the next window.
     - high
     - A clear wins over an update in flight and writes 0 (4.4).
     - ``sync`` (failed with 509 LLR mismatches before the fix)
   * - P2
     - Divided clocks taken from divider flop outputs rise one delta after clk_sym in a zero-delay simulation, so clk_half and clk_qtr flops sampled clk_sym data after its update at common edges. The RTL as Yosys reads it failed the ``workload`` run with 123,818 errors in sign-off's mutant check, and netlist simulation would fail alike.
     - high
     - clk_half and clk_qtr are clk_sym through clock gates whose enables the divider state drives (7.1).
     - every bench run on the RTL as Yosys reads it (sign-off mutants)
   * - W1
     - Firmware written for release 2.0 writes CONTROL with bit 5 at 0 (for example 0x0003 to enable adaptation). From then on a freeze in WAIT_SYNC is not acknowledged, and the bring-up stall that the change removes comes back.
     - high
     - Bit 5 keeps the polarity that the change asks for (reset value 1, 0 gives release 2.0's behaviour), since firmware that wants release 2.0's behaviour must be able to select it. The interface description (section 8) states that a CONTROL write sets every field, and the integration notes (section 6) tell firmware to write bit 5 as 1, for example 0x0023.
     - ``reset`` (part after a full reset: a configuration write of 0x0003 turns the acknowledge off in WAIT_SYNC); ``freeze`` (part after a full reset: 0x0023 reads back)
   * - W2
     - The core's reset drops ``eq_frz_ack`` while the request is still high, and a freeze held through the reset is acknowledged again at ``R+30`` without a new request. A request withdrawn before its acknowledge can still see the acknowledge for one clk_qtr cycle.
     - medium
     - The interface description (section 5) states both: reset drops the acknowledges, and the equalizer must hold a request until its acknowledge rises. Release 2.0 behaves the same for a withdrawn request.
     - ``reset`` (freeze held through the reset, acknowledge low in reset and high at ``R+30``); ``reset`` (part after a full reset)
   * - W3
     - The interface description did not say whether the freeze flop is cleared in reset, so the first acknowledge after reset could be read as ``R+18`` or ``R+30``.
     - medium
     - Section 6 states that the equalizer input flops and the freeze synchroniser hold 0 in reset, that the synchroniser and the acknowledge flop take the pins at ``R+18``, and that a held freeze is acknowledged at ``R+30``.
     - ``freeze`` (part after a full reset: freeze pin high from before the release, acknowledge at ``R+30``); ``reset``
   * - W4
     - "At 0 the block behaves in WAIT_SYNC as release 2.0" is false for an acknowledge that rose while bit 5 was 1: it stays high in WAIT_SYNC after a write of 0, until ``G+1``.
     - medium
     - Section 5.2 says that at 0 the acknowledge does not rise in WAIT_SYNC, and that one already high stays high until ``G+1``.
     - ``freeze`` (part after a full reset: CONTROL written 0x0003 while the acknowledge is high; it stays high until ``G+1``)
   * - W5
     - A bit 5 write whose edge ``W`` lies near the freeze edge ``F`` has no stated outcome, and the ring timing places ``W`` only within 3.4 ns.
     - medium
     - Section 9 gives the outcome by edge: a write of 0 at or before ``F`` keeps the acknowledge low, one at ``F+1`` or later leaves it high until ``G+1``, and a write of 1 with the freeze flop at 1 raises it at ``W+1``.
     - ``reset`` (part after a full reset: a write of 1 while frozen and unacknowledged, checked from 14.2 ns after ``N`` and left unchecked from 10.8 ns); no run places a write of 0 within the 3.4 ns around ``F``
   * - W6
     - The write and read windows of the ring timing (8.1 to 11.5 ns, 10.8 to 14.2 ns) do not hold when a sync pulse stretches the clk_qtr cycle in which the write lands.
     - medium
     - Section 7.3 states that each bound that spans a stretched clk_qtr cycle grows by up to 2.03 ns.
     - no run places a ring write across a re-phase
   * - W7
     - A freeze that starts and ends in WAIT_SYNC was not described: section 5.2 had SAMPLE start 64 clk_qtr cycles after ``G``, which cannot happen before a sync pulse. Section 9 covered a sync pulse and a freeze only in FLUSH or SAMPLE.
     - medium
     - Section 5.2 says the sequencer stays in WAIT_SYNC through such a freeze and SAMPLE waits for a pulse. Section 9 covers WAIT_SYNC, FLUSH and SAMPLE.
     - ``reset`` (part after a full reset: a freeze that rises and falls in WAIT_SYNC); ``freeze`` (part after a full reset: a sync pulse and a second pulse during the freeze, SAMPLE 64 clk_qtr cycles after ``G``)
   * - W8
     - In release 2.1's ECO, the spare flop that holds bit 5 is in no scan chain, so the bit and its gates are not scan-tested, and in capture the flop holds whatever its functional input gave it.
     - medium
     - Accepted for release 2.1's ECO: the chains of release 2.0 stay as the chip's test patterns know them. Release 3.0 has the change in its RTL, and bit 5 is a register flop on a chain like every functional flop (specification 7.5).
     - release 2.1: scan flush on the ECO's routed netlist (chains of release 2.0 unchanged); spare-cell check. Release 3.0: scan flush through every chain of the routed netlist
   * - W9
     - A proof that release 2.1's ECO differs from release 2.0 only at the three changed registers does not show that the ECO is right: a wrong reset polarity through the QN-only spare flop, or a dropped hold term, would pass it. A clock gate on the spare flop's clock would let it miss writes and reset edges.
     - medium
     - The ECO's netlist is compared with the release 2.1 RTL by sign-off's rtl check, and with its resynthesis by sign-off's equiv check, whose proof of 345 sum registers of the LMS engine is still open (the resynthesis maps the multipliers anew). The bench runs on the ECO's routed netlist in sign-off's gate-level simulation. The ECO stage stops if a clock gate lies between the spare flop and clk_qtr's source. Release 3.0 has the change in its RTL and uses no spare cell, so sign-off checks it as the rest of the block.
     - sign-off's rtl (7 of 7) and gatesim (28 of 28) checks of ``lcal_eco2`` (run E2); the ECO stage's clock path check; four-state reset on the ECO's netlist; equiv open
   * - W10
     - A CONTROL write that changes bit 5 also rewrites the enable, the gain and bit 4, so a read-modify-write with bit 4 read as 1 asks for a second load.
     - low
     - Section 8 says to write the enable and gain in force with bit 4 at 0.
     - no run; documentation only
   * - P3
     - After a core reset shorter than 16 clk_sym cycles, the dividers keep their phase, so the first clk_qtr edge out of reset lies at ``R+18`` to ``R+21``. The documents gave no rule, and the reference model put it at ``R+18``; the first version of the bench run that checks it failed with 7 errors against the RTL.
     - medium
     - The interface description (section 6) and the specification (7.4) state the rule, and the model follows the divider through a short reset.
     - ``reset`` (part after a full reset: a core-only reset in each of the four divider phases, first clk_qtr edge at ``R+21``, ``R+18``, ``R+20`` and ``R+19``, acknowledge twelve clk_sym cycles later); model unit test of the four phases
   * - P4
     - A segment at offset 0, slope 0 is never stepped again. Its ``acc(4)`` and ``acc(12)`` are 0, so both steps are 0 whatever the error. The LMS steps onto that entry by itself (offset ``+-G``, slope 0, more flips than predicted), and a seed of zeros starts there.
     - high
     - The segment's Gray sign gives a zero ``acc(4)`` or ``acc(12)`` its direction (specification 6.2).
     - ``seeds`` (part after a full reset: segments stepped onto offset 0, slope 0 step away again); model unit tests of the step rule
   * - P5
     - Before the first sync pulse after a reset, the block's clk_qtr phase comes from its reset release and the equalizer's from an earlier pulse or its own reset, 0 to 3 clk_sym cycles apart, and no pin shows it. A freeze acknowledged in WAIT_SYNC then has the single freeze flop sample ``eq_frz_req`` while it changes, or the equalizer's capture flop sample ``eq_frz_ack`` while it changes.
     - high
     - In WAIT_SYNC ``eq_frz_req`` reaches the freeze flop through a two-flop clk_qtr synchroniser, and the equalizer synchronises ``eq_frz_ack`` until the first common clk_qtr edge after the first sync pulse (specification 6.4, 7.2). A freeze held through a reset is acknowledged at ``R+30``.
     - ``freeze`` (part after the second full reset: freezes in WAIT_SYNC raised and released 0 to 3 clk_sym cycles before a clk_qtr edge); sign-off's crossings check
