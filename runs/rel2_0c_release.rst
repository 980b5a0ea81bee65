REL2.0C: release run of release 2.0
===================================

Run REL2.0C is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``a1ed9d2``, with an empty build folder and home.
It started at 21:10:58 UTC and ended at 22:26:56 UTC (4,558 s; sign-off 3,120 s, the views 659 s of it in sign-off's parasitics run).
Commit ``a1ed9d2`` differs from REL2.0B's ``2ae3aac`` in the views' SPEF (run V3), in the record, which ``signoff run --only size,placement`` and ``--only slack,power,routing`` with ``--record`` wrote from a rebuild of the same layout, and in documents.
The layout is REL2.0B's: the routed DEF has the same SHA-256 (``62a39f5d08f4...``), and every sign-off figure below equals REL2.0B's.
Run REL2.0D (``rel2_0d_release.rst``) on commit ``2847bea`` supersedes this run, with setup at SS above release 1.0's, and the tag ``v2.0`` stands on ``2847bea``.

1. Verdict
----------

::

   SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   lcal: 19 of 19 checks passed; SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Sign-off with ``--release``: 29 checks pass, goals 3 of 3, record 18 of 18.
- Not applicable: ``frozen`` (no [frozen] table, since release 2.0 is a re-spin and not an ECO), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no hardened block) and ``faults`` (no planted fault is listed).
- Own checks pass 19 of 19, the Liberty view test among them (16 of 16 groups, worst 0.36 ps).

2. Sign-off figures
-------------------

=================================  ====================  ===================================
Figure                             Release 1.0 (REL1)    Release 2.0 (REL2.0C)
=================================  ====================  ===================================
Setup, func, SS / TT / FF          +17.0 / +78.0 /       +16.223 / +76.851 / +105.665 ps
                                   +106.6 ps             (slc_soft[78] at SS)
Setup, shift, SS                   +4,562.9 ps           +4,612.81 ps
Hold, FF, func / shift             +8.4 / +7.9 ps        +9.054 / +9.784 ps (slc_soft[109])
Hold, func, SS / TT                +26.5 / +15.6 ps      +28.164 / +16.920 ps
Static IR drop                     0.94% (VSS)           0.946% (6.62 mV)
Power, workload                    252.7 mW              253.49 mW (macros 195.44 mW)
Cell area                          17,028 um2            17,389.6 um2, spare cells included
Wire length                        904,381 um            905,457 um, 0 router violations
Clock skew, port skew (sign-off)   -                     32.8 ps, 20.6 ps
Coverage, lines / branches         98.5% / 97.0%         98.475% / 96.981%
Mutants, all / control             28 of 30, 20 of 20    28 of 30 (93.3%), 20 of 20
Timed endpoints, exceptions        93,960, 15            93,960, 15 (310 excepted endpoints)
=================================  ====================  ===================================

The DRC check ran the deck on 88 of the die's 437 windows and judged 0 violations; 83,045 markers in 14 rules that stock blocks break too were not judged.
The ``rtl`` check's proof leaves 2,059 of 57,912 compare points on 20,000 random cycles, as its note says.

3. Own checks of the same layout
--------------------------------

::

   check_library_lists      pass library_lists: pass FF: 608 cells, each defined once, in 17 libraries
   check_floorplan_start    pass utilisation without the spare cells 63.83%, spare cells 0.0 um2 (0.00% of the core)
   check_floorplan_placed   pass utilisation without the spare cells 65.91%, spare cells 150.5 um2 (0.37% of the core)
   check_slvt               pass pass: SLVT share 11.90% within 35%
   check_density            pass pass: fullest bin 69.4% at column 7 row 4 (x 72.3 um, y 41.1 um), within 70%
   check_router_drc         pass pass build/lcal/reports/trim_port_hold_drc.rpt: no router violations
   check_spare_cells        pass pass: 1120 spare cells in 80 islands, 0.94% of 119141 logic cells (0.3% to 1%)
   check_footprint          pass footprint check: passed
   check_routed_slack       pass pass build/lcal/reports/timing_final_fast_shift.txt: worst hold slack 10.7 ps
   check_clock_tree_slow    pass pass clk_sym insertion 340.2 ps, limit 380 ps
   check_clock_tree_fast    pass pass clk_sym insertion 221.2 ps, limit 380 ps
   equivalence              pass equivalence: PASS in 48 s
   four_state               pass FOUR-STATE PASS
   scan_flush               pass SCAN-FLUSH PASS
   divider_phase            pass DIVIDER-PHASE PASS
   liberty_test             pass LIBERTY-TEST PASS: 16 group figures within 2.0 ps

- Clock check at SS: clk_sym insertion 340.2 ps, skew 18.9 ps; clk_half 356.0 and 25.4 ps; clk_qtr 340.3 and 15.7 ps; clk_ring 160.2 and 3.3 ps; crossing skew clk_sym to clk_half 22.1 ps, to clk_qtr 13.0 ps.
- Liberty view test: every group within 0.36 ps of sign-off (``ring_out`` setup -0.36 ps, ``eq_out`` hold -0.18 ps), the figures of run V3.

4. Open
-------

- Setup at SS is +16.223 ps, 0.777 ps short of release 1.0's +17.0 ps, at slc_soft[78], whose four SLVT hold buffers can lose none without taking its hold under the flow's floor (``h1_port_margins.rst``, section 4). Hold at FF is +9.054 ps, above release 1.0's +7.9 ps.
- Insertion delay is above release 1.0's: clk_sym 340.2 ps (318.7), clk_half 356.0 ps (339.7), clk_qtr 340.3 ps (328.3), clk_ring 160.2 ps (145.3). The cause is the tree builder's clustering on the island placement (run ISO, in ``x1_spare_cells.rst``) and clk_half's line-up buffers (``h1_port_margins.rst``); skews are within 3 ps of release 1.0's.
- The LEF abstract was not compared with release 1.0's in this run; the footprint check compares die, rows, every pin and the pin order, and the LEF of the same layout equalled release 1.0's in run REL2.0B's comparison.
