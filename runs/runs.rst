Runs
====

One row for each run that decided something.
Slack is at SS in func mode with 5% OCV and the limits' uncertainties; before the clock tree the clocks are ideal.
TNS, overflow and DRC count are blank where the stage did not produce them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - ``8405eed``
     - synthesis at H = 8, 16, 24, 32, 40
     - -173 to -1,087 (estimate)
     -
     -
     -
     -
     - 82,524 to 109,331
     - 14,354 to 27,287 (cells and macros at synthesis)
     - ``s1_sizing.rst``
   * - B1
     - ``28bb01d``
     - testbench on the RTL
     -
     -
     -
     -
     -
     -
     -
     - ``b1_sync_flush.rst``
   * - M1
     - ``4f6a702``
     - sign-off coverage and mutants
     -
     -
     -
     -
     -
     -
     -
     - ``m1_divided_clock_race.rst``
   * - M2
     - ``bba74a4``
     - sign-off coverage and mutants
     -
     -
     -
     -
     -
     -
     -
     - ``m2_mutant_tests.rst``
   * - P1
     - ``2a1fdab``
     - detailed placement
     - -14.5 (clk_sym)
     -
     - +21.5
     -
     -
     - 113,468 placed
     - die 41,193; cells and macros 23,962 at synthesis
     - ``p1_trial_placement.rst``
   * - R1
     - ``1dcec90``
     - GDS, whole sign-off
     - +2.1
     -
     - +4.6
     - 0
     - 3,482
     - 122,743 placed
     - die 41,280; cells 17,359
     - ``r1_first_route.rst``
   * - R2
     - ``7a6748e``
     - GDS, partial sign-off
     - +3.8
     -
     - +9.6
     - 0
     - 0
     -
     - die 41,390; cells 17,403
     - ``r2_closure.rst``
   * - W2
     - ``7a6748e``
     - GDS, whole sign-off: SIGNOFF PASS
     - +3.8
     - 0
     - +9.6
     - 0
     - 0
     - 124,411 placed
     - die 41,390; cells 17,403
     - ``w2_signoff_pass.rst``
   * - W3
     - ``6c9d9a9``
     - GDS from a clean clone, whole sign-off: SIGNOFF PASS
     - +3.8
     - 0
     - +9.6
     - 0
     - 0
     - 124,411 placed
     - die 41,390; cells 17,403
     - ``w3_clean_rebuild.rst``
   * - D1
     - ``6c9d9a9``
     - divider-phase run on RTL and routed netlist, six mutants
     -
     -
     -
     -
     -
     -
     -
     - ``d1_divider_phase.rst``
   * - C1
     - ``1d5e129`` without the trim stage
     - GDS, flow's routed timing
     - +4.1
     -
     - +10.0
     - 0
     - 0
     -
     -
     - ``c1_margin.rst``
   * - C2
     - C1 with a 15 ps setup margin in repair (not kept)
     - GDS, flow's routed timing
     - -3.5
     -
     -
     -
     -
     -
     -
     - ``c1_margin.rst``
   * - C3
     - ``1d5e129`` without the SLVT swap
     - GDS, flow's routed timing
     - +5.7
     -
     - +10.0
     - 0
     - 0
     -
     -
     - ``c1_margin.rst``
   * - C4
     - ``1d5e129``
     - GDS, flow's routed timing
     - +15.9
     - 0
     - +10.0
     - 0
     - 0
     - 120,531 logic cells in the final database
     - die 41,194; cells 17,028
     - ``c1_margin.rst``
   * - REC1
     - ``409f3bb`` (layout inputs of ``1d5e129``)
     - GDS, partial sign-off with ``--record``
     - +17.0
     - 0
     - +7.9
     -
     -
     - 100,470 (sign-off's count, buffers and ties aside)
     - die 41,194; cells 17,028
     - ``rel1_release.rst``
   * - REL1
     - ``f67abfc``
     - GDS from a clean clone, whole sign-off with ``--release``: SIGNOFF PASS
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 100,470 (sign-off's count)
     - die 41,194; cells 17,028
     - ``rel1_release.rst``
   * - REC2
     - ``9443136``
     - ECO on the release 1.0 database, whole sign-off of ``lcal_eco1`` with ``--record``: frozen failed on its configuration
     - +17.0
     - 0
     - +7.9
     -
     - 0
     - 100,407 synthesised (release 1.1 RTL); 3 cells added
     - die 41,194; cells 17,029
     - ``e1_eco_delay_reset.rst``
   * - RC1
     - ``82b5bec``
     - release 1.0 rebuilt by ``make final``, partial sign-off of ``lcal`` with the record check
     - +17.0
     - 0
     - +7.9
     -
     -
     - 100,470 (sign-off's count)
     - die 41,194; cells 17,028
     - ``rel1_1_release.rst``
   * - E1
     - ``82b5bec``
     - GDS and ECO from a clean clone, whole sign-off of ``lcal_eco1``: SIGNOFF PASS; own checks 15 of 16 (difference proof, fixed in ``f98417b``)
     - +17.0
     - 0
     - +7.9
     -
     - 0
     - 3 cells added, 8 nets rerouted
     - die 41,194; cells 17,029
     - ``e1_eco_delay_reset.rst``
   * - REL1.1
     - ``200a850``
     - GDS and ECO from a clean clone, whole sign-off of ``lcal_eco1`` with ``--release``: SIGNOFF PASS; own checks 16 of 16
     - +17.0
     - 0
     - +7.9
     -
     - 0
     - 3 cells added, 8 nets rerouted
     - die 41,194; cells 17,029
     - ``rel1_1_release.rst``
   * - RC2
     - ``200a850``
     - release 1.0 rebuilt in REL1.1's clean clone, partial sign-off of ``lcal`` with the record check: 9 of 9, record 14 of 14
     - +17.0
     - 0
     - +7.9
     -
     -
     - 100,584 synthesised (sign-off's synth_cells)
     - die 41,194; cells 17,028
     - ``rel1_1_release.rst``
   * - L1
     - ``b67a9ee``
     - release 1.0's database timed at FF with one SIMPLE_RVT version; library and router checks on release 1.0's files
     - +106.4 (FF)
     -
     - +10.0 (FF)
     -
     - 4 (repair_hold_drc.rpt, unread before)
     -
     -
     - ``l1_library_lists.rst``
   * - T1
     - ``8d44e66``
     - exception table from the timer's held constraints; bench timing in one file
     -
     -
     -
     -
     -
     -
     -
     - ``t1_tables.rst``
   * - V1
     - ``dda5423``
     - hand-off views with the derate on arcs and one SPEF; Liberty view test on release 1.0's layout, 9 of 16 groups within 2 ps
     -
     -
     -
     -
     -
     -
     -
     - ``v1_views.rst``
   * - X1
     - ``27abc40``
     - release 2.0 RTL, fixed outline, 74 spare islands; GDS and own checks
     - +13.7
     - 0
     - +10.3
     -
     - 4 (cut obstructions touching the strap)
     - 1,036 spare cells
     - die 41,194
     - ``x1_spare_cells.rst``
   * - X2
     - ``caf3035``
     - 79 islands, divider hung on the root, 0.072 um strap gap; GDS, own checks, sign-off structure, equiv, crossings, electrical, rtl
     - +0.5
     - 0
     - +9.1
     -
     - 0
     - 1,106 spare cells
     - die 41,194
     - ``x1_spare_cells.rst``
   * - X4
     - working copy
     - spare flops hung after the tree on leaves near their clock's mean; GDS and own checks
     - +14.1
     - 0
     - +9.4
     -
     - 0
     - 1,106 spare cells
     - die 41,194
     - ``x1_spare_cells.rst``
   * - X8
     - working copy
     - island domains from ungated flops, hold trim on LLR outputs; GDS and own checks
     - +7.1
     - 0
     - +10.1
     -
     - 0
     - 1,106 spare cells
     - die 41,194
     - ``x1_spare_cells.rst``
   * - X10
     - working copy
     - density limits for the islands, setup repair margin 20 ps; GDS and own checks
     - +11.0
     - 0
     - +7.0
     -
     - 0
     - 1,120 spare cells
     - die 41,194
     - ``x1_spare_cells.rst``
   * - REL2.0
     - ``1cc5c27``
     - GDS from a clean clone, whole sign-off with ``--release``: SIGNOFF PASS, 29 checks; own checks 18 of 19 (Liberty view test fails); not tagged
     - +9.9
     - 0
     - +7.0
     -
     - 0
     - 1,120 spare cells; 100,410 synthesised
     - die 41,194; cells 17,336
     - ``rel2_0_candidate.rst``
   * - F1
     - ``0dc93e0`` (layout of ``1cc5c27``)
     - sign-off's frozen check alone on REL2.0's layout, release 1.0's footprint DEF as start: stops on ``start.v holds no cell in lcal``, for the real and the moved-pin footprint alike
     -
     -
     -
     -
     -
     -
     -
     - ``f1_frozen_footprint.rst``
   * - V2
     - ``eb047b2``
     - Liberty view test on REL2.0's layout: divided-clock inputs take sign-off's source path credit, 13 of 16 groups within 2 ps; the other 3 lie in the extraction
     -
     -
     -
     -
     -
     -
     -
     - ``v2_liberty_test.rst``
   * - H1
     - ``a11fb10`` (first form)
     - GDS; sign-off --only slack: clk_half lined up by one buffer, measured SLVT swaps
     - +13.2
     -
     - +8.5 (shift)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - H2
     - ``a11fb10``
     - GDS; sign-off --only slack: up to three buffers behind the clock gate, LVT step
     - +10.3
     -
     - +10.0 (shift)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - H3
     - (dropped)
     - GDS; hold repair with SLVT buffers only
     - +12.6
     -
     - +10.1 (func)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - H4
     - (dropped)
     - trim floor 9.0 ps, flow only
     - +12.3 (flow)
     -
     - +8.4 (flow)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - H5
     - ``4c59e3c``
     - GDS; sign-off --only slack: hold buffers of setup-bound ends swapped
     - +12.4
     -
     - +10.0 (shift)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - H6
     - ``2ae3aac``
     - GDS; sign-off --only slack: input nets kept up to their port buffers
     - +16.2
     -
     - +9.1 (func)
     -
     -
     -
     -
     - ``h1_port_margins.rst``
   * - REL2.0B
     - ``2ae3aac``
     - GDS from a clean clone, whole sign-off with ``--release``: 28 checks pass, record fails on cell area against release 1.0's record; own checks 17 of 19 (Liberty view test 14 of 16 groups); not tagged
     - +16.2
     -
     - +9.1
     -
     - 0
     - 1,120 spare cells; 100,407 synthesised
     - die 41,194; cells 17,390
     - ``rel2_0_release.rst``
   * - V3
     - ``a1ed9d2``
     - hand-off views over sign-off's SPEF on a rebuild of ``2ae3aac``'s layout; Liberty view test 16 of 16 groups (worst 0.36 ps), 0 of 16 on models without the derate; record renewed for slack, power and wire length
     - +16.2
     -
     - +9.1
     -
     - 0
     -
     -
     - ``v3_signoff_spef.rst``
   * - REL2.0C
     - ``a1ed9d2``
     - GDS from a clean clone, whole sign-off with ``--release``: SIGNOFF PASS, 29 checks; own checks 19 of 19 (Liberty view test 16 of 16 groups); superseded by REL2.0D
     - +16.2
     -
     - +9.1
     -
     - 0
     - 1,120 spare cells; 100,407 synthesised
     - die 41,194; cells 17,390
     - ``rel2_0c_release.rst``
   * - CT1
     - ``a3b7ad3``
     - clock tree to GDS with the repeater under the clk_sym root taken out; sign-off ``--only slack``: clk_sym insertion 327.4 ps, clk_half 336.3 ps at SS
     - +18.5
     -
     - +10.2
     -
     - 0
     - 118,043 logic cells
     -
     - ``ct1_root_repeater.rst``
   * - REL2.0D
     - ``2847bea``
     - GDS from a clean clone, whole sign-off with ``--release``: SIGNOFF PASS, 29 checks; own checks 19 of 19 (Liberty view test 16 of 16 groups); tagged ``v2.0``
     - +18.5
     -
     - +10.2
     -
     - 0
     - 1,120 spare cells; 118,043 logic cells; 100,407 synthesised
     - die 41,194; cells 17,260
     - ``rel2_0d_release.rst``
   * - E2
     - working copy of the release 2.1 commit
     - metal-only ECO on release 2.0's routed database; whole sign-off of ``lcal_eco2`` with ``--record``
     - +20.1
     -
     - +10.2
     -
     - 0
     - 0 cells added; 9 spare cells used; 22 nets routed again on M2 to M5
     - die 41,194; cells 17,260
     - ``e2_freeze_ack_eco.rst``, ``e2_difference_proof.rst``, ``e2_bench_on_release_2_0.rst``
   * - E3
     - ``6f52fec``
     - resynthesis of release 2.1 on release 2.0's operator choices; sign-off's equivalence check of ``lcal_eco2`` alone
     - -
     -
     -
     -
     -
     - 100,485 synthesised (500 of 506 operators as release 2.0's)
     - -
     - ``e3_resynthesis_on_release_choices.rst``
   * - REL2.1
     - ``7adeeb6``
     - release 2.0 and the ECO from a clean clone, whole sign-off of both with ``--release``: ``lcal`` SIGNOFF PASS (29 checks), ``lcal_eco2`` SIGNOFF FAIL on equiv alone (209 registers undecided, 29 checks pass); the ECO's four-state, scan-flush and divider-phase checks ran on a wrong netlist, and the views check failed on the order of the LEF's pins
     - +20.1
     -
     - +10.2
     -
     - 0
     - 0 cells added; 9 spare cells used; 22 nets routed again
     - die 41,194; cells 17,260
     - ``rel2_1_release.rst``
   * - REL2.1B
     - ``37fbc54``
     - the ECO and its own checks from a clean clone: the same ECO layout as REL2.1; four-state, scan flush and divider phase pass on the ECO's netlist; own equivalence proof undecided
     - +20.4 (flow)
     -
     - +10.4 (flow)
     -
     - 0
     - as REL2.1
     - as REL2.1
     - ``rel2_1_release.rst``
   * - REL2.1C
     - ``04fa507``
     - the ECO, its four-state, scan-flush, divider-phase and difference checks, and the views of both releases from a clean clone: all pass; the LEF's 1,734 pins equal release 2.0's
     -
     -
     -
     -
     - 0
     - as REL2.1
     - as REL2.1
     - ``rel2_1_release.rst``
   * - E4
     - ``7f9a404``
     - release and like synthesis of release 2.0 and 2.1 with the LMS sums' operator times: the six sums that do not follow release 2.0's choices are those whose inputs arrive 21 to 47 ps earlier
     - -
     -
     -
     -
     -
     - 100,443 and 100,485 synthesised (the netlists of REL2.1)
     - -
     - ``e4_lms_operator_times.rst``
   * - E5
     - ``da38b10``
     - release 2.1 bench: core-only reset in a freeze in each of the four divider phases; passes on the patched RTL and both netlists of the ECO, fails on release 2.0's RTL
     - -
     -
     -
     -
     -
     - as REL2.1
     - as REL2.1
     - ``e5_core_reset_phases.rst``
   * - REL2.1D
     - ``7f9a404``
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone: lcal SIGNOFF PASS, own checks 19 of 19; lcal_eco2 SIGNOFF FAIL on equiv alone (209 registers undecided), own checks 19 of 21 (four-state, scan flush, divider phase and views pass on the fixed rules); lock not compared in the run
     - +20.1
     -
     - +10.2
     -
     - 0
     - as REL2.1
     - as REL2.1
     - ``rel2_1d_release.rst``
   * - B2
     - ``e07f203``
     - testbench on the RTL: LMS steps from offset 0, slope 0 (``seeds`` part); 12 of 12 pass; release 2.1's LMS files fail ``seeds`` (462,227 errors) and ``quiet``
     -
     -
     -
     -
     -
     -
     -
     - ``b2_lms_zero_centre.rst``
   * - B3
     - ``e07f203``
     - testbench on the RTL: freezes in WAIT_SYNC 0 to 3 clk_sym cycles before a clk_qtr edge (``freeze`` part); 12 of 12 pass; release 2.1's ``lcal_ctrl.v`` fails ``freeze`` and ``reset``; sign-off crossings 13 of 13
     -
     -
     -
     -
     -
     -
     -
     - ``b3_freeze_pair_wait_sync.rst``
   * - T2
     - ``7aa880b``
     - trial layout of release 2.1's RTL with ``e07f203``'s chain-end rule, to GDS; every flow check passes; skew at crossing registers 18.0 / 19.6 ps at SS
     - +17.7
     -
     - +10.1
     - 1
     - 0
     - 106,361 (units)
     -
     - ``rel3_0_release.rst``
   * - REL3.0
     - ``c346ce7``
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone beside the locked limits: SIGNOFF PASS (29 checks, lock and record included), own checks 19 of 19; skew at crossing registers 47.4 / 43.0 ps at SS
     - +20.2
     -
     - +9.4
     - 3
     - 0
     - 100,936
     - 17,308.5 (cells)
     - ``rel3_0_release.rst``
