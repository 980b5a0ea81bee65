REL3.0: release run of release 3.0
==================================

Run REL3.0 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``c346ce7`` in a folder beside the locked limits, with an empty build folder and home.
Commit ``c346ce7`` holds release 2.1's change in the RTL, the LMS step at a zero centre (run B2) and the freeze synchroniser before the first sync pulse (run B3), and the clock-tree settings kept in one place.
It started at 23:49:01 UTC and ended at 01:07:15 UTC (4,699 s; sign-off 3,305 s).

1. Verdict
----------

::

   lcal: 19 of 19 checks passed; SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    13 of 13 items passed, 582 s
           note: listed with a reason, and not verified: other/eq_frz_req
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Every own check passes: library lists, flow, floorplan at start and after placement, SLVT, density, router, spare cells, footprint, routed slack, both clock-tree checks, equivalence, four-state reset, scan flush, divider phase, views and the Liberty test (``LIBERTY-TEST PASS: 16 group figures within 2.0 ps``).
- The lock is compared inside the run (2 of 2), since the clone stood beside the locked limits.
- The routed DEF has the SHA-256 ``69e74f4ac8a15dc3...``; the working copy's build and CI's clean clone of the same commit built the same DEF.
- Run REL3.0's figures lie within 2% of the record's release 2.0 figures (record 18 of 18), so ``runs/signoff.csv`` is unchanged.

2. Figures
----------

====================================  ==========================  ==========================
Figure                                Release 3.0 (REL3.0)        Release 2.0 (REL2.1D)
====================================  ==========================  ==========================
Setup, func, SS / TT / FF             +20.204 / +80.946 /         +18.514 / +77.038 /
                                      +111.824 ps                 +108.646 ps
Hold, FF, func / shift                +9.443 / +9.642 ps          +10.215 / +10.215 ps
Worst setup path, SS                  slc_soft[446] into its      slc_soft[183] into its
                                      port flop                   port flop
Worst hold path, FF, func             slc_soft[410] into its      a scan input of
                                      port flop                   llr_out[792]
Static IR drop, VSS / VDD             0.942% (6.59 mV) /          0.947% (6.63 mV) /
                                      0.821% (5.75 mV)            0.83%
Power, workload                       254.187 mW                  254.198 mW
Synthesised cells (sign-off)          100,936                     100,407
Registers                             17,279                      17,262
Placed cells                          122,239                     -
Cell area                             17,308.5 um2                17,259.5 um2
Wire length                           923,649 um                  925,579 um
Timed endpoints                       94,055                      93,960
Coverage, lines / branches            98.49% / 97.07%             98.48% / 96.98%
Mutants, all / control                28 of 30, 20 of 20          28 of 30, 20 of 20
====================================  ==========================  ==========================

The two surviving mutants are the equivalent ones of run M2 (``lcal_delay.v:67`` and the product bit 0 of ``lcal_lms_channel.v``, now line 97).

Flow's clock check, with the 5% derate:

==========================================  ====================  ====================
Figure                                      SS                    FF
==========================================  ====================  ====================
Insertion clk_sym / clk_half                293.6 / 331.1 ps      189.2 / 213.6 ps
Insertion clk_qtr / clk_ring                325.1 / 157.3 ps      202.0 / 96.1 ps
Skew clk_sym / clk_half / clk_qtr / ring    18.7 / 25.9 / 21.1 /  18.7 / 22.8 / 12.6 /
                                            2.3 ps                2.7 ps
Skew clk_sym to clk_half / clk_qtr at       47.4 / 43.0 ps        31.1 / 26.3 ps
crossing registers
==========================================  ====================  ====================

Other own figures: utilisation 63.98% at the start of placement and 66.44% after it (spare cells 0.38% of the core), fullest bin 68.5%, SLVT 13.31%, 1,148 spare cells in 82 islands (0.97% of the logic cells), 0 router violations, overflow of 3 gcell edges at the end of global routing.

3. Layout of release 2.1's RTL
------------------------------

Before this run, the flow laid out release 2.1's RTL with the clock-tree settings of commit ``7aa880b`` and the chain-end rule of ``e07f203`` (run T2, 4 threads, routed DEF SHA-256 ``ad1a018989c7a6ee...``), to see whether the flow closes on changed RTL.

======================================  =====================  ===================
Figure (flow's checks)                  T2 (release 2.1 RTL)   REL3.0
======================================  =====================  ===================
Cells, synthesis of units               106,361                108,821
Setup SS / hold FF, func                +17.7 / +10.1 ps       +20.8 / +10.0 ps
Insertion clk_sym, SS                   321.5 ps               293.6 ps
Skew at crossing registers, SS          18.0 / 19.6 ps         47.4 / 43.0 ps
Overflow at the end of global routing   1                      3
Router violations                       0                      0
======================================  =====================  ===================

- Both close with every own check passing (T2: routed slack, router, clock trees, spare cells, SLVT).
- In REL3.0 the clock-tree stage built clk_sym's tree with 263 leaves, against 321 in T2, so clk_sym arrives 28 ps earlier at SS and the divided clocks lag it at crossing registers. The stage's divided-clock step can delay a divided domain to meet clk_sym, but not the reverse; at the stage it reported clk_half 14.9 ps and clk_qtr 9.6 ps behind clk_sym at FF and added no buffer.

4. Clock-tree settings
----------------------

- Commit ``7aa880b`` moved the root, trunk, cluster and macro clock buffer settings that ``flow/clock_tree.tcl`` uses into ``flow/settings.tcl`` and dropped the values that no stage read.
- ``make final`` on release 2.0's RTL with those files, from a copy of the build folder, gave the routed DEF of release 2.0 (SHA-256 ``cbcb115e64cf...``), so the change moves no layout figure.

5. What failed or went unchecked
--------------------------------

- Nothing failed.
- The crossing entry of the freeze flop's direct path is listed with its reason and not verified by sign-off.
- Sign-off's hold at FF (+9.4 ps) is 0.6 ps under the flow's 10 ps hold margin, on a slicer input into its port flop.
- The skew between clk_sym and the divided clocks at crossing registers rose from 15.5 and 24.3 ps to 47.4 and 43.0 ps at SS (section 3); it stays within the 60 ps limit.
