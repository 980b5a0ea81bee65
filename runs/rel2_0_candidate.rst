REL2.0: release run of the release 2.0 candidate
================================================

Run REL2.0 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``1cc5c27``, with an empty build folder and home, beside a CI run of the same commit.
It started at 11:20 UTC and its summary was written at 12:52 UTC (about 5,480 s): flow 694 s at the pinned 4 threads, own checks, sign-off 4,419 s, views 133 s and the Liberty view test.

1. Verdict
----------

::

   SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lcal: 18 of 19 checks passed; SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   liberty_test             FAIL LIBERTY-TEST FAIL: 6 of 16 group figures differ from the reference by more than 2.0 ps

- Sign-off passes with ``--release``: 29 checks, goals 3 of 3, record 18 of 18.
- Own checks pass 18 of 19. The Liberty view test fails (section 4), and ``signoff/pending`` lists it.
- Setup at SS (+9.9 ps) and hold at FF (+7.0 ps) are short of release 1.0's +17.0 and +7.9 ps, which the re-spin must keep.
- The commit is therefore not tagged ``v2.0``.

2. Sign-off figures
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (REL1)
     - REL2.0
   * - Setup, func, SS / TT / FF
     - +17.0 / +78.0 / +106.6 ps
     - +9.936 / +75.6 / +103.5 ps (slc_soft[248] at SS)
   * - Setup, shift, SS
     - +4,562.9 ps
     - +4,569.7 ps
   * - Hold, FF, func / shift
     - +8.4 / +7.9 ps
     - +9.672 / +7.034 ps (shift: slc_soft[59])
   * - Hold, SS / TT
     - +26.5 / +15.6 ps
     - +24.3 / +16.0 ps
   * - Port registers around their clock's mean, SS
     - clk_sym 4.5 ps
     - clk_sym 5.8, clk_half 7.8, clk_qtr 5.2, clk_ring 2.2 ps
   * - Static IR drop, VDD / VSS
     - 0.82% / 0.94%
     - 0.825% / 0.946% (6.62 mV at the delay macro g_ram[0])
   * - Power, workload at TT
     - 252.7 mW
     - 254.0 mW
   * - Cell area
     - 17,028 um2
     - 17,336 um2
   * - DRC, LVS, routing
     - DRC 0 judged, LVS 7 of 7
     - DRC 3 of 3 (258 rules), LVS 7 of 7 (0 shorts, 0 of 134,061 nets open), routing 6 of 6
   * - Coverage, mutants
     - 98.5% / 97.0%; 28 of 30, 20 of 20
     - 98.475% / 96.981%; 28 of 30, 20 of 20
   * - Equivalence
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6 (17,261 registers), rtl 7 of 7

3. What sign-off judges of the spare cells
------------------------------------------

- Structure (6 of 6): the open outputs and tied inputs raise no finding; no ``[[allow]]`` entry is needed.
- Equivalence and rtl: pass; the spare flops drive nothing, so no output or register of the synthesised netlist depends on them.
- Crossings (11 of 11): the spare flops take one clock and a constant D, so they form no crossing.
- Constrained (19 of 19): 93,960 timed endpoints, as release 1.0; the tied D, SI and SE pins are constant and not timed.
- Clocks (22 of 22): the spare flops are on the built tree; the worst clock slew at TT, 38.5 ps against 60 ps, is at ``spare_009_flop_0/CLK``.
- Scan: sign-off has no scan check. The project's scan flush traces 17,260 flops in 16 chains and counts the 160 spare flops apart.

4. Liberty view test
--------------------

The test times the func models in a wrapper with the port budgets against this sign-off run (same DEF, sha256 ``cfeea395...``):

::

   slc_soft   setup signoff          9.94         8.94      -1.00  ok
   dec_flip   setup signoff        459.01       444.19     -14.82  FAIL
   sync_pulse setup signoff        105.71       100.96      -4.75  FAIL
   ring_out   setup signoff       5392.24      5380.53     -11.70  FAIL
   dec_flip   hold  signoff         23.82        16.52      -7.30  FAIL
   sync_pulse hold  signoff         21.00        23.83       2.84  FAIL
   eq_in      hold  signoff         31.82        25.57      -6.26  FAIL
   liberty-test: 10 passed, 6 failed

The six misses are the ports on the divided clocks and the sync and ring ports, as in run V1; ``llr_out`` and ``slc_soft``, the ports with the least slack, agree within 1.75 ps.

5. Other results of the same commit
-----------------------------------

- CI (``.ci/run`` from a clean clone of ``1cc5c27``, empty home, beside REL2.0): 25 passed, 0 failed, 892 s.
- ``make views`` on the same layout: the LEF abstract equals release 1.0's line for line, the tool's header comment aside.
- Sign-off's record check passes against release 1.0's figures (setup within 13.5 ps, cell area +1.8%); ``runs/signoff.csv`` is not rewritten, since no ``--record`` run was made.

6. Open
-------

- Margins: setup at SS is 7.1 ps and hold at FF 0.9 ps short of release 1.0's. The hold miss is in shift mode on slicer inputs, where the trim stage judges hold in func mode only. The setup miss follows the clock tree's insertion (clk_sym 340.2 ps against 318.7 ps), which the tree builder gives on release 2.0's placement (runs X1 to X10 and ISO).
- Liberty view test: 6 of 16 groups.
