REL2.1: release run of release 2.1
==================================

Run REL2.1 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``7adeeb6``, with an empty build folder and home.
It started at 04:44:20 UTC and ended at 07:29:54 UTC (9,934 s; sign-off 3,368 s for ``lcal`` and 3,122 s for ``lcal_eco2``).
It rebuilt release 2.0 in ``build/lcal`` and the ECO in ``build/eco2``, and ran every own check and the whole sign-off of ``lcal`` and ``lcal_eco2``.
Release 2.0's routed DEF has the SHA-256 of run REL2.0D (``cbcb115e64cf...``); the ECO's routed DEF is ``d7930ba00c44...``, the same as the working copy's of run E3.

Three own checks of the ECO ran on a wrong netlist, and run REL2.1B ran them again on commit ``37fbc54`` (section 4).
The views check failed on the order of the LEF's pins, and run REL2.1C ran it again on commit ``04fa507`` (section 5).
Release 2.1 is commit ``04fa507172f69d7631b03635b7fe14e1a3172775``: it differs from ``7adeeb6`` in those two rules, their comments and documents, and builds the same layout.

1. Verdict
----------

::

   lcal: 19 of 19 checks passed; SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lcal_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   ERROR equiv        5 of 6 items passed, 1846 s
           error registers: 209 of 17262 registers' next states are undecided: u_lms.g_phase[0].g_bit[0].u_channel.sum[10], ...

- ``lcal``: release 2.0 passes again, 29 checks and record 18 of 18, with every own check.
- ``lcal_eco2``: 29 checks pass, frozen 15 of 15, goals 10 of 10 and record 18 of 18; equiv fails, so the verdict is SIGNOFF FAIL. Sign-off took 3,122 s.
- equiv: 209 of 17,262 registers' next states are undecided, the sums of the six LMS channels whose operators the resynthesis built anew (run E3). ``signoff/pending`` lists it, and ``--release`` allows nothing open.

2. Sign-off figures of release 2.1
----------------------------------

==============================  ==========================  ==========================
Figure                          Release 2.0 (REL2.1)        Release 2.1 (REL2.1)
==============================  ==========================  ==========================
Setup, func, SS / TT / FF       +18.514 / +77.038 /         +20.134 / +76.593 /
                                +108.646 ps                 +108.580 ps
Setup, shift, SS                +4,431.89 ps                +4,432.12 ps
Hold, FF, func / shift          +10.215 / +10.215 ps        +10.215 / +10.215 ps
Hold, func, SS / TT             +27.554 / +17.724 ps        +27.554 / +17.724 ps
Static IR drop, VSS             0.9467%                     0.9467% (6.627 mV)
Power, workload                 254.198 mW                  254.199 mW
Wire length                     925,579 um                  925,753 um, 0 router violations
Cells added, removed, moved,    -                           0, 0, 0, 0
resized
Nets rerouted                   -                           22
Coverage, lines / branches      98.47% / 96.98%             98.48% / 96.98%
Mutants, all / control          28 of 30, 20 of 20          28 of 30, 20 of 20
Timed endpoints, exceptions     93,960, 15                  93,962, 15
==============================  ==========================  ==========================

- The figures of ``lcal_eco2`` equal run E2's, as its layout does.
- Setup at SS is 1.6 ps above release 2.0's for the cause that run E2 records (the slicer budget's reference register). Hold at FF is equal.

3. Own checks of release 2.1
----------------------------

::

   eco                      pass eco: build/eco2/final.gds from build/lcal/final.odb
   eco_model_test           pass OK
   eco_vectors_check        pass eco-vectors-check: 12 files equal the model
   eco_bench                pass 12 passed, 0 failed, 2.7 s of runs
   eco_bench_release        pass eco-bench-release: PASS, the bench fails on release 2.0's RTL, in runs freeze reset
   check_router_drc         pass pass build/eco2/reports/eco_route_drc.rpt: no router violations
   check_held_nets          pass other_nets_kept: PASS, 133436 untouched nets keep release 2.0's wiring
   check_spare_cells        pass spare cell check: passed
   check_masks              pass eco-masks: eco/freeze_ack_masks.txt equals the list written from the ECO's GDS
   check_routed_slack       pass pass build/eco2/reports/timing_final_fast_shift.txt: worst hold slack 10.4 ps
   check_clock_tree_slow    pass pass clk_sym insertion 327.4 ps, limit 380 ps
   check_clock_tree_fast    pass pass clk_sym insertion 206.5 ps, limit 380 ps
   check_slvt               pass pass: SLVT share 14.57% within 35%
   eco_equivalence          FAIL make[1]: *** [flow/eco.mk:165: eco-equivalence] Error 1
   equivalence_release      pass equivalence-release: PASS, the ECO differs from release 2.0 at exactly 3 register inputs
   four_state               pass FOUR-STATE PASS
   scan_flush               FAIL ERROR: tests/lcal_scan_flush_tb.sv:169: SCAN-FLUSH FAIL
   divider_phase            pass DIVIDER-PHASE PASS
   signoff                  FAIL SIGNOFF FAIL lcal_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   views                    FAIL FAIL lcal.lef: differs
   liberty_test             pass LIBERTY-TEST PASS: 16 group figures within 2.0 ps

- eco_equivalence: the project's own proof against the release 2.1 RTL ended undecided after 600 s, as in runs E2 and E3 (``signoff/pending``).
- views: every view of both releases was written, and the SDC views are equal and the Liberty models differ only in their figures, but the LEF compare failed. The two abstracts hold the same 1,734 pins; the ECO's database, read back from DEF, writes VDD and VSS first, and the check compared the whole text.
- four_state, scan_flush and divider_phase ran on a wrong netlist in their netlist halves; their RTL halves ran on the release 2.1 RTL. The four-state rule called the flow's rules in the ECO's folder without the ECO's database, so make placed the resynthesised netlist there (floorplan to detailed placement, 06:25 UTC) and wrote the test netlist from it. The scan flush then found chain 6 shifting as 981 flops against the 980 that the ECO's database holds (237 errors), and the four-state and divider-phase runs passed on that netlist, which is not the ECO's.

4. Run REL2.1B: the ECO's own checks on commit ``37fbc54``
------------------------------------------------------------

Commit ``37fbc54`` passes the ECO's database to that rule.
``make eco``, then ``make -k eco-checks``, from a fresh clone of ``37fbc54`` with an empty build folder and home (06:36 to 07:01 UTC, beside run REL2.1's sign-off):

- The ECO's routed DEF has the same SHA-256 as run REL2.1's (``d7930ba00c44...``), and the test netlist the same as the working copy's of run E3 (``de7fc4ec08ae...``). No placement was built in the ECO's folder.
- Router check, held nets (133,436 untouched nets keep release 2.0's wiring), spare cells, masks, slack, clock trees and SLVT share pass, as in run REL2.1.
- Difference proof: PASS, exactly ``spare_010_flop_0``, ``u_ctrl/eq_frz_ack`` and ``u_ctrl/ring_rsp_data[5]``.
- Four-state reset on the release 2.1 RTL and on the ECO's netlist: ``FOUR-STATE PASS`` for both.
- Scan flush: ``SCAN-FLUSH PASS``, 16 chains, chain 6 ``980 flops 1012 inversions 471 bits checked 0 errors``.
- Divider phase on the RTL and the ECO's netlist: ``DIVIDER-PHASE PASS``, 810 edges checked.
- eco_equivalence: undecided after 600 s, as above.

5. Run REL2.1C: views and the ECO's netlist checks on commit ``04fa507``
-------------------------------------------------------------------------

Commit ``04fa507`` compares the LEF pin by pin and the text around the pins line by line.
Run on the views of run REL2.1, it prints ``pass lcal.lef: 1734 pins equal, in another order``; it fails on a copy of the release 2.1 LEF with one VDD rectangle moved by 1 nm, and on one without the pin ``eq_frz_ack``.
``make eco``, then ``make eco-four-state``, ``eco-scan-flush``, ``eco-divider-phase``, ``eco-equivalence-release`` and ``views``, from a fresh clone of ``04fa507`` with an empty build folder and home (07:32 to 08:06 UTC, beside a CI run):

::

   == eco-four-state exit 0          FOUR-STATE PASS (release 2.1 RTL), FOUR-STATE PASS (ECO's netlist)
   == eco-scan-flush exit 0          chain  6   980 flops  1012 inversions   471 bits checked  0 errors  PASS; SCAN-FLUSH PASS
   == eco-divider-phase exit 0       DIVIDER-PHASE PASS (RTL and ECO's netlist)
   == eco-equivalence-release exit 0 equivalence-release: PASS, the ECO differs from release 2.0 at exactly 3 register inputs
   == views exit 0
   pass lcal.lef: 1734 pins equal, in another order
   pass lcal_func.sdc: equal
   pass lcal_shift.sdc: equal
   pass lcal_func_model.sdc: equal
   pass lcal_shift_model.sdc: equal
   pass lcal_slow_func.lib: same text, 20026 lines with other numbers, largest change 8.99 (time unit of the file), area +0.000 um2
   eco-masks: eco/freeze_ack_masks.txt equals the list written from the ECO's GDS

- The ECO's routed DEF has run REL2.1's SHA-256 (``d7930ba00c44...``), and no placement was built in the ECO's folder.
- Every Liberty model of release 2.1 has release 2.0's text; the largest change of a figure is 8.99 ps at SS, in the timing arcs of the ports whose logic the ECO changed. Which arc carries it was not looked up.

6. What failed or went unchecked
--------------------------------

- Sign-off's equivalence check of ``lcal_eco2`` (209 registers undecided), so release 2.1 is not signed off.
- The project's own proof of the ECO against the release 2.1 RTL (undecided).
- Run REL2.1 itself ran the scan flush, four-state and divider-phase checks of the ECO on a wrong netlist, and failed the views check on the order of the LEF's pins; runs REL2.1B and REL2.1C ran them on commits with the fixed rules, but not inside a whole release run.
