R1: first routed layout and first whole sign-off
================================================

The clock tree, routing and finishing stages ran first on the placement of commit ``2a1fdab`` with the stages of commit ``1dcec90`` in their first form, 6 threads; the whole sign-off ran on it with 4 cores (3,300 s).

Verdict: SIGNOFF FAIL, 20 checks passed (slack 36 of 36, clocks 22 of 22, equiv, gatesim, bench, power, grid, placement), 9 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's lines
     - Cause
     - Fix that followed
   * - routing, lvs, parasitics
     - 3,482 router violations, 841 shorts (supply against signal on M4), 3 opens
     - macro y origins on the row grid put no macro pin on an M4 track; the router reached them off track and broke M4 spacing and line-end rules at x = 44.55 and 60.48 um
     - macro y on a 2.16 um grid (8 rows, 45 M4 pitches); a later route had 0 router violations
   * - drc
     - M4.S.2 16, M5.S.2 30, M6.S.2 4, V4 14, V5 35, V6 2 markers (88 of 437 windows)
     - the same off-track pin access
     - as above
   * - electrical
     - 109 pins over the 0.32 ns slew limit, worst 0.618 ns on ``u_ctrl/table_fields[9]/SE``
     - scan_en had no buffer tree after repair
     - in the closure run
   * - ir
     - VDD 2.875% (20.1 mV) at ``g_lane[3]``, VSS 2.649% at ``g_ram[0]``; limit 2%
     - 8 supply pin shapes on M9 feed the grid
     - in the closure run
   * - structure
     - 16 nets with drivers that can fight: ``scan_out[*]``
     - stitching left synthesis's tie and buffer on a dead net with the port's name
     - scan stitching removes them (commit ``1dcec90``)
   * - crossings
     - 43 unlisted crossings in func, 45 in shift
     - no ``[[crossing]]`` entries yet
     - six entries (commit ``1a177ed``); crossings passes 11 of 11
   * - record
     - no row in ``runs/signoff.csv``
     - first run
     - the next whole run records

Figures of this run: setup slack +2.1 ps and hold slack +4.6 ps over all modes and corners, die 41,280 um2, cell area 17,359 um2, wire length 945,650 um, power 251.7 mW (workload run, TT), clock latency 353 ps, skew 39 ps.
Flow's own clock check at SS with 5% derate: insertion clk_sym 377.2 ps, clk_half 399.0 ps, clk_qtr 385.3 ps, clk_ring 163.8 ps; skew 21.7, 34.4, 22.2 and 3.0 ps.
