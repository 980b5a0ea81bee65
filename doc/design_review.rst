Design review
=============

The plan was reviewed before design work by reading only, against the Hickory-LCAL requirements.
A second review of the plan added six cases (R1 to R6).
Rows P1 onwards are faults that the project's own runs found later.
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
     - Each half-segment's step carries ``-sgn(acc)`` (6.2).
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
