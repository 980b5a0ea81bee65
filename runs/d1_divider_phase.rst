D1: divider phase after reset and resync
========================================

``make divider-phase`` ran ``tests/lcal_divider_phase_tb.sv`` on the RTL of commit ``6c9d9a9`` and on the routed netlist, one thread each.
The testbench reads clk_half and clk_qtr at the outputs of the two clock gates in ``lcal_clkgen``.
It judges every clk_sym edge from R0+23 of the reset from X to the end of the run against the Hickory-LCAL specification, sections 7.1, 7.3 and 7.4, and the reset table of the Hickory-LCAL interface description, section 6.
Both runs passed: 810 edges judged, 309 clk_half and 154 clk_qtr rises, the same on RTL and netlist.

1. Checks
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - edge
     - each edge against a model of the text: the counter goes to 1 at E0+1, the divider state steps only into the counter's next value, the dividers run free to R0+18, run on to s = 0 by R0+21 and leave it at R+3
   * - common
     - the first clk_qtr rise after a pulse taken at E0 is at E0+4, with clk_half; after a release it is at R+6
   * - period
     - from that common edge, clk_qtr every fourth edge and clk_half every second until the next pulse is taken; none in the park
   * - short
     - no divided cycle shorter than 2 (clk_half) or 4 (clk_qtr) clk_sym cycles, anywhere in the run
   * - stretch
     - no divided cycle longer than nominal plus 3, except across a park or with a second pulse in it
   * - pair
     - clk_qtr rises only with clk_half
   * - waveform
     - one rise per clk_sym cycle, at the clk_sym edge's time, high while clk_sym is high, low while it is low, never X

The sync port flop is taken to hold 0 from R0+3 to R+17, so pulses count from R+18 on.

2. Groups
---------

Lines of the RTL run; the netlist run printed the same groups, phases and cycle ranges.
Cycle ranges are in clk_sym cycles and leave out the cycle across a park.

.. list-table::
   :header-rows: 1

   * - Group
     - Stimulus
     - Phase taken
     - clk_half, clk_qtr cycles
     - Result
   * - 1 after reset, no sync
     - rst_n low from X for 64 cycles
     - R = edge 65, first clk_half edge R+4, first common edge R+6
     - 2, 4
     - PASS
   * - 2 first sync after reset
     - E0 = common edge + 2
     - first common edge E0+4
     - 2 to 4, 4 to 6
     - PASS
   * - 3 in-phase resync
     - E0 on a common edge
     - first common edge E0+4, no edge moved
     - 2, 4
     - PASS
   * - 4a, 4b, 4c resync 1, 2, 3 cycles off
     - E0 = common edge + 1, 2, 3
     - first common edge E0+4
     - up to 3, 4, 5 and 5, 6, 7
     - PASS
   * - 5a, 5b sync in a stretch
     - E0 = common edge + 3 and + 2, second pulse at E0+2
     - first common edge E0+6
     - up to 7 and 6, 9 and 8
     - PASS
   * - 5c sync at a stretch's end
     - E0 = common edge + 3, second pulse at E0+3
     - first common edge E0+7
     - up to 8, 10
     - PASS
   * - 5d pulse held through a stretch
     - E0 = common edge + 1, pin high to E0+1
     - first common edge E0+5
     - up to 4, 6
     - PASS
   * - 6a to 6d reset entry
     - rst_n low 48 cycles, s = 1, 2, 3, 0 after R0+18
     - last divided edge R0+21, R0+20, R0+19, R0+18
     - 2, 4
     - PASS
   * - 6a release
     - pulses at R-10 and R+17
     - first common edge R+6, next after R+17 at R+18 (ignored)
     - 2, 4
     - PASS
   * - 6b release
     - pulses at R-1 and R+15
     - first common edge R+6, next after R+15 at R+18 (ignored)
     - 2, 4
     - PASS
   * - 6c release
     - pulses at R-20 and R+19
     - first common edge R+6, common edge R+23 after R+19 (taken)
     - up to 3, 5
     - PASS
   * - 6d release
     - pulses at R-5 and R+18
     - first common edge R+6, common edge R+22 after R+18 (taken, in phase)
     - 2, 4
     - PASS

3. Netlist
----------

- ``placed.v`` written by ``tests/write_netlist.tcl`` from the routed database ``final.odb`` of the W2 flow run (commit ``7a6748e``; the RTL and the synthesis inputs are unchanged since, synthesis input hash ``a7fd7bae``).
- Zero-delay simulation with the kit's cell models and no timing checks, 1.2 s.
- The clock gates sit at different depths of the clk_sym tree (the clk_half gate on a leaf net, the clk_qtr gate on the root net). Both outputs still rose in the time step of their clk_sym edge, and the divider logic behind them showed no race, so the routed netlist was used and the synthesized one was not needed.

4. Failure on a bad input
-------------------------

``make divider-phase-rtl DIVIDER_PHASE_PLUSARGS=+sync_to_common=3`` expects the first common edge at E0+3.
It failed with exit status 2: 642 edge and 12 common failures, DIVIDER-PHASE FAIL.
The netlist run with the same plusarg failed alike.

.. code-block:: text

   divider-phase: FAIL edge check, edge 108 (E0+3): clk_half rise expected, none seen
   divider-phase: FAIL edge check, edge 108 (E0+3): clk_qtr rise expected, none seen
   divider-phase: FAIL common check, edge 108 (E0+3): first common edge expected at edge 108 (E0+3)

5. Mutants
----------

Each mutant is one change to ``lcal_clkgen.v`` in a copy of the RTL outside the repository, run with ``make divider-phase-rtl``.
All six were killed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Checks that failed
     - First failure
   * - a, counter one ahead
     - the counter goes to 2 at E0+1
     - edge 636, common 11, stretch 4
     - edge 108 (E0+3) of group 2, clk_half and clk_qtr rise early
   * - b, clk_half not held
     - the clk_half gate enable lacks the divider step
     - edge 18, short 18
     - edge 187 (E0+1) of group 4a; a 1-cycle clk_half cycle at E0+2
   * - c, one cycle too many
     - the counter goes to 0 at E0+1
     - edge 635, common 11, stretch 2
     - edge 109 (E0+4) of group 2, no common edge
   * - d, skipped state
     - a pulse loads s = 1 instead of holding the state
     - edge 9
     - edge 107 (E0+2) of group 2, an extra clk_half rise
   * - e, pulses taken early
     - the sync port flop is released with the clk_sym reset
     - edge 139, period 92
     - edge 541 (R+18) of group 6a; the pulse at R+17 is taken
   * - f, park one cycle late
     - the free run lasts to R0+19
     - edge 3, period 2
     - edge 765 (R0+20) of group 6d, clk_half rises in the park

Mutant d keeps every cycle within the stretch limits and the first common edge at E0+4.
Only the edge check, which holds the divider to "holds its state and never skips one", kills it.

6. Findings and limits
----------------------

- The RTL agrees with the specification in every group. No case is left failing.
- From X, both gate outputs are unknown at R0+22 and known from R0+23. The interface description says the dividers are loaded with s = 0 after 19 cycles of the clk_sym reset but not at which edge, so the run judges from R0+23.
- A pulse at R+18 is taken but cannot be seen on the clocks, since R+18 is a common edge. Whether it is taken shows only in the sequencer (FLUSH), which this run does not read.
- Not run: scan shift (``scan_mode`` = 1), a pulse at R0 to R0+2, a reset that starts during a stretch, and timing with delays.
- The testbench also builds and passes in Verilator 5.046, and fails there with ``+sync_to_common=3``.
- ``make divider-phase`` runs in CI, in ``make own-checks`` and in ``make signoff``.
