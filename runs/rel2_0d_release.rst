REL2.0D: release run of release 2.0
===================================

Run REL2.0D is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``2847bea``, with an empty build folder and home.
It started at 23:21:28 UTC and ended at 00:33:00 UTC (4,292 s; sign-off 3,083 s).
Commit ``2847bea`` differs from REL2.0C's ``a1ed9d2`` in the clock tree stage (run CT1), in the record, which ``signoff run --only size,placement,slack,power,routing --record`` wrote from run CT1's layout, and in documents.
The routed DEF has the same SHA-256 as run CT1's (``cbcb115e64cf...``).
Commit ``2847bea`` is tagged ``v2.0``; REL2.0C's commit ``a1ed9d2`` also passed (``rel2_0c_release.rst``) and is superseded, since its setup at SS was short of release 1.0's.

1. Verdict
----------

::

   SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   liberty_test             pass LIBERTY-TEST PASS: 16 group figures within 2.0 ps
   lcal: 19 of 19 checks passed; SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Sign-off with ``--release``: 29 checks pass, goals 3 of 3, record 18 of 18.
- Not applicable: ``frozen`` (no [frozen] table, since release 2.0 is a re-spin and not an ECO), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no hardened block) and ``faults`` (no planted fault is listed).
- Own checks pass 19 of 19, the Liberty view test among them (16 of 16 groups; worst 0.92 ps at ``eq_in`` setup, where the flow's timing stands in, and 0.43 ps against sign-off's own figures, ``ring_in`` hold).

2. Sign-off figures
-------------------

=================================  ====================  ===================================
Figure                             Release 1.0 (REL1)    Release 2.0 (REL2.0D)
=================================  ====================  ===================================
Setup, func, SS / TT / FF          +17.0 / +78.0 /       +18.514 / +77.038 / +108.646 ps
                                   +106.6 ps             (slc_soft[183] at SS)
Setup, shift, SS                   +4,562.9 ps           +4,431.89 ps
Hold, FF, func / shift             +8.4 / +7.9 ps        +10.215 / +10.215 ps
                                                         (llr_out[792] SI)
Hold, func, SS / TT                +26.5 / +15.6 ps      +27.554 / +17.724 ps
Static IR drop, VSS / VDD          0.94% / 0.82%         0.95% (6.63 mV) / 0.83% (5.78 mV)
Power, workload                    252.7 mW              254.20 mW (macros 195.44 mW)
Cell area                          17,028 um2            17,259.5 um2, spare cells included
Wire length                        904,381 um            925,579 um, 0 router violations
Clock skew, port skew (sign-off)   -                     30.3 ps, 15.6 ps
Coverage, lines / branches         98.5% / 97.0%         98.475% / 96.981%
Mutants, all / control             28 of 30, 20 of 20    28 of 30 (93.3%), 20 of 20
Timed endpoints, exceptions        93,960, 15            93,960, 15 (310 excepted endpoints)
=================================  ====================  ===================================

The DRC check ran the deck on 88 of the die's 437 windows and judged 0 violations; 84,984 markers in 14 rules that stock blocks break too were not judged.
The ``rtl`` check's proof leaves 2,062 of 57,912 compare points on 20,000 random cycles, as its note says.

3. Own checks of the same layout
--------------------------------

::

   check_library_lists      pass library_lists: pass FF: 608 cells, each defined once, in 17 libraries
   check_floorplan_start    pass utilisation without the spare cells 63.83%, spare cells 0.0 um2 (0.00% of the core)
   check_floorplan_placed   pass utilisation without the spare cells 65.91%, spare cells 150.5 um2 (0.37% of the core)
   check_slvt               pass pass: SLVT share 14.57% within 35%
   check_density            pass pass: fullest bin 69.4% at column 7 row 4 (x 72.3 um, y 41.1 um), within 70%
   check_router_drc         pass pass build/lcal/reports/trim_port_hold_drc.rpt: no router violations
   check_spare_cells        pass pass: 1120 spare cells in 80 islands, 0.95% of 118043 logic cells (0.3% to 1%)
   check_footprint          pass footprint check: passed
   check_routed_slack       pass pass build/lcal/reports/timing_final_fast_shift.txt: worst hold slack 10.4 ps
   check_clock_tree_slow    pass pass clk_sym insertion 327.4 ps, limit 380 ps
   check_clock_tree_fast    pass pass clk_sym insertion 206.5 ps, limit 380 ps
   equivalence              pass equivalence: PASS in 42 s
   four_state               pass FOUR-STATE PASS
   scan_flush               pass SCAN-FLUSH PASS
   divider_phase            pass DIVIDER-PHASE PASS
   liberty_test             pass LIBERTY-TEST PASS: 16 group figures within 2.0 ps

- Clock check at SS: clk_sym insertion 327.4 ps, skew 22.5 ps; clk_half 336.3 and 23.0 ps; clk_qtr 338.1 and 18.7 ps; clk_ring 160.3 and 2.0 ps; crossing skew clk_sym to clk_half 15.5 ps, to clk_qtr 24.3 ps.
- The SLVT share rose from 11.90% (REL2.0C) to 14.57%, within the 35% limit.

4. Against release 1.0
----------------------

- Setup at SS (+18.514 ps) and hold at FF (+10.215 ps) are above release 1.0's (+17.0 and +7.9 ps).
- clk_half's insertion (336.3 ps) is below release 1.0's (339.7 ps).
- clk_sym's insertion is 8.7 ps over release 1.0's (327.4 against 318.7 ps), clk_qtr's 9.8 ps (338.1 against 328.3 ps) and clk_ring's 15.0 ps (160.3 against 145.3 ps). The cause is the tree builder's trunk on the island placement (run ISO, in ``x1_spare_cells.rst``; run CT1); clk_ring's tree was not changed.
- clk_sym's skew is 6.5 ps over release 1.0's (22.5 against 16.0 ps), and the crossing skew from clk_sym to clk_qtr 3.0 ps over (24.3 against 21.3 ps); the other skews are at or below release 1.0's.
- The footprint check compares die, rows, every pin and the pin order with release 1.0's and passes. The LEF abstract's SHA-256 (``b87467645945...``) equals REL2.0C's, whose layout REL2.0B compared equal to release 1.0's LEF.
