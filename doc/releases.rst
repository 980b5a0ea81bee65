Hickory-LCAL releases
=====================

Hickory-LCAL has had five releases of its one flat level ``lcal``.
Release 1.0 is the first routed and signed-off layout.
Release 1.1 is an ECO of release 1.0's routed layout in which DELAY (register 0x002) resets to 20 instead of 16.
Release 2.0 is a re-spin on release 1.0's footprint with spare-cell islands.
Release 2.1 is a metal-only ECO of release 2.0's routed layout that acknowledges a freeze before the first sync pulse.
Release 3.0 is a re-spin from the RTL on the same footprint, with release 2.1's change, a fault of the LMS step at LLR 0 and a fault of the freeze pair before the first sync pulse fixed in the RTL.
Each release is a commit, named below by its full id, and you rebuild it from a checkout of that commit.
The repository carries no tags, so a clone holds none of the names ``v1.0``, ``v1.1`` or ``v2.0`` that older records use; check out the commit id instead.
The table of runs is in ``runs/runs.rst``, each run that decided something has a record in ``runs/``, and ``runs/signoff.csv`` holds the recorded sign-off figures.

1. Release 1.0
--------------

Release 1.0 is commit ``f67abfc970b1316c89d4647328b0c4bb68750e81``.
It holds the RTL, constraints, flow scripts, the slack and exception tables and the integration notes, and ``make views`` builds the routed database, GDS, DEF, LEF, netlist, SDC per mode, SPEF per corner and Liberty per corner and mode from it.
Its layout inputs (RTL, constraints, flow scripts and settings) are those of commit ``1d5e129``.

1.1 Rebuilding
~~~~~~~~~~~~~~

Check out the commit and run the flow to GDS, then the whole sign-off with the release option:

.. code-block:: sh

   git checkout f67abfc970b1316c89d4647328b0c4bb68750e81
   make final
   make signoff SIGNOFF_ARGS=--release

``make final`` builds release 1.0 from synthesis to GDS in ``build/lcal``.
``make signoff`` runs the flow, every own check and the whole sign-off of ``signoff/lcal.toml``, one summary line each, and exits non-zero if any failed.
``make views`` builds the hand-off views into ``build/lcal/handoff``.

1.2 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures come from run REL1: ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of the release commit ``f67abfc`` (record ``runs/rel1_release.rst``).
Flow figures (the project's own checks) come from the same run.

Run REL1 gave **SIGNOFF PASS** (``signoff run signoff/lcal.toml -j 4 --release``, 29 checks passed, 2,791 s; lock and record passed; ``signoff/pending`` empty; 13 of 13 own checks passed).

.. list-table::
   :header-rows: 1

   * - Target (Hickory-LCAL requirements)
     - Limit
     - Result
   * - Symbols mapped per clk_sym cycle
     - 72
     - 72 (bench ``workload``)
   * - Slicer pin to LLR pin
     - at most 6 clk_sym cycles
     - 5
   * - Setup, func and shift, SS / TT / FF, 5% OCV
     - positive
     - +17.0 / +78.0 / +106.6 ps (func); shift +4,563 ps at SS
   * - Hold, func and shift, SS / TT / FF
     - positive
     - +26.5 / +15.6 / +7.9 ps (FF: shift +7.9, func +8.4 ps, slicer inputs into the port flops)
   * - Every ordered pair of clk_sym, clk_half, clk_qtr at SS and FF
     - positive
     - least: clk_sym to clk_sym, setup +17.3 ps at SS, hold +8.7 ps at FF (flow's pair reports over sign-off's parasitics, ``doc/slack_table.rst``)
   * - Histogram read-modify-write with forwarding
     - one clk_half cycle
     - read at edge k, write at k+1; clk_half to clk_half setup +113.8 ps at SS
   * - Skew within each domain
     - 60 ps
     - clk_sym 16.0, clk_half 27.8, clk_qtr 18.0, clk_ring 3.2 ps (flow's clock check, SS, derated)
   * - Skew clk_sym to each divided clock at crossing registers
     - 60 ps
     - 17.7 ps to clk_half, 21.3 ps to clk_qtr (SS)
   * - Insertion delay, clk_sym and clk_ring
     - 380 ps
     - 318.7 ps, 145.3 ps (latest sink, SS, 5% derate)
   * - Insertion delay, clk_half and clk_qtr
     - 450 ps
     - 339.7 ps, 328.3 ps
   * - Port registers around their clock's mean
     - 30 ps
     - 12.0 ps (flow's clock check, clk_half at SS); sign-off: clk_sym 4.5 ps (limit 33.9 ps), clk_half 10.6 ps (SS)
   * - Divider phase: first common edge at E0+4, then every fourth clk_sym edge, stretched never shortened
     - every edge
     - 810 edges judged on RTL and on the routed netlist, 0 wrong (run ``divider-phase``, D1 and REL1)
   * - SLVT share
     - at most 35% of cells
     - 12.80% (final database without fill)
   * - Static IR drop per rail
     - 2%
     - 0.94% (6.57 mV, VSS), VDD 0.82% (5.72 mV); workload power 252.7 mW, of which 195.4 mW macros (Liberty plus assumed)
   * - Utilisation at start of placement
     - 63%
     - 63.84% (cells at scan flop area, taps, macros)
   * - Local density at placement
     - at most 70% per 10 um bin
     - 65.5%
   * - Die area (outline goal)
     - at most 41,400 um2
     - 41,194 um2
   * - Router violations, DRC, LVS
     - none
     - router 0; DRC 0 judged (83,101 markers of 14 rules that stock blocks also break, not judged); LVS 7 of 7, 0 shorts, 0 opens
   * - Equivalence of the final netlist with the RTL
     - proved
     - sign-off equiv 6 of 6 and rtl 7 of 7; the project's own proof passes in 48 s
   * - Coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 98.5% lines, 97.0% branches; 28 of 30 and 20 of 20

The die is 185.38 x 222.21 um (41,194 um2) and the core 183.22 x 220.05 um, with 100,584 synthesised cells, 120,531 logic cells in the final database (fill and taps aside), 904,381 um of signal wire and 36 macros.
The die is 196 um2 smaller than W2's, because the frozen netlist lost the reset of the ring reply word (commit ``2927873``) and the floorplan sizes the core to 63% of cells and macros.
Macro timing and power rest on the register files' typical-only Liberty, derated 10%, so those figures are estimates.

The reset and access cases (each reset alone, in mid-traffic, and the first access after it) and the bench run that covers each are listed in the Hickory-LCAL specification, section 7.4.

1.3 Closed items
~~~~~~~~~~~~~~~~

- Closure: the rebuild from a clean clone gave the same layout (run W3); the clock-tree check runs in CI at SS and FF; margin attempts C1 to C4 raised setup at SS from +3.8 to +17.0 ps and cut clk_sym insertion from 370.6 to 318.7 ps (``runs/c1_margin.rst``).
- Divider-phase run on the RTL and the routed netlist, six clock-generator mutants killed (run D1, ``runs/d1_divider_phase.rst``); its excerpt is in the Hickory-LCAL specification, section 7.3.
- Slack table of every ordered pair of clk_sym, clk_half and clk_qtr at SS, TT and FF, and the table of every timing exception with its reason (``doc/slack_table.rst``, generated from the release layout). No multicycle path is used.
- Hand-off views (``make views``, 18 files) and the integration notes (``doc/integration.rst``).
- Reset and access cases, each with its bench run (Hickory-LCAL specification, section 7.4).

1.4 Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Insertion margin: clk_sym 318.7 ps against 380 ps (61.3 ps), clk_half 339.7 ps against 450 ps (flow's clock check, SS). The 20 ps aim of the closure work is met; the margin rests on an SLVT tree.
- Hold at FF is the thinnest figure: +7.9 ps in shift mode, +8.4 ps in func (sign-off), on slicer inputs whose padding the trim stage shortened. W2 had +9.6 ps.
- Estimated macro views: the register files have a typical-only Liberty, derated 10%, and no GDS. Their timing, power and IR figures are estimates; the chip closes their DRC and LVS as black boxes.
- Design review finding D8 (a stale forward across windows) cannot show at the ports with sign-based LMS steps, so no bench run shows it; it rests on the lane's structure and its unit test.
- Two mutants survive as equivalent (14: a reset constant of ``u_delay.stage_bypass``; 32: bit 0 of a product in an LMS channel; ``runs/m2_mutant_tests.rst``). Two shadow-table byte selects are caught only by adaptation runs, not by a seed run.
- The split of the 2% IR-drop budget between the chip grid and the block is proposed in the integration notes, section 9, and not agreed.
- RTL changed after the freeze once: commit ``2927873`` (the ring reply word keeps its value through the core's reset), because run ``reset_reply`` failed.
- The router check reads the route and trim-stage reports but not ``repair_hold_drc.rpt``, whose full DRC lists 4 shorts of a VDD M5 strap against a router-only obstruction at a macro edge that the finish stage removes.
- The divider-phase run judges outputs only from R0+23 of the first reset, since the divided clocks are X before the dividers' reset releases.
- The interface description's reset table is imprecise about the ring words during the core's reset alone.
- The vector generator repeats the bench's ring timing constants instead of reading them from one place.
- The block's Liberty views carry the 5% derate only on their checks; the SPEF files of the three corners are identical, since the kit has one extraction rule set.
- At FF the flow reads two versions of the SIMPLE_RVT library (the later one gives the delays).
- The slack table's qualifier column is derived from keywords in the constraint's comment; exceptions written in files that the SDC sources are not scanned.
- Run C2's setup figure is the repair stage's single-corner report, not a routed timing report.

2. Release 1.1
--------------

Release 1.1 makes DELAY (register 0x002) come out of reset at 20 instead of 16, for a decoder that answers four clk_half cycles later.
Nothing else at the ports and registers changes.
It is an ECO on the routed release 1.0 database.
At its commit, the RTL, model, test and specification changes are the patch ``eco/delay_reset_20.patch``, applied to a copy in the build folder, and ``flow/eco_delay_reset.tcl`` adds two OR gates and one inverter in fill next to the two registers that hold the reset value and routes six nets again (``runs/e1_eco_delay_reset.rst``).
Release 1.0's RTL, constraints and flow scripts are unchanged at that commit, so ``make final`` there builds release 1.0, and ``make eco`` builds release 1.1 from it.
Its sign-off configuration is ``signoff/lcal_eco1.toml``, with the same locked limits, a ``[frozen]`` table that starts from the release 1.0 layout, and goals on the frozen figures.
The ECO, its patch, configuration, make targets and CI steps stay at that commit, since they start from release 1.0's database.

.. image:: images/eco1_cells.png
   :alt: The ECO's three cells among their neighbours, M1 and M2
   :width: 300px

Release 1.1 is commit ``200a850b19e304f835fb840968f6fc627ee46402``.

2.1 Rebuilding
~~~~~~~~~~~~~~

Check out the commit, run the ECO, then the sign-off of the ECO's configuration alone with the release option:

.. code-block:: sh

   git checkout 200a850b19e304f835fb840968f6fc627ee46402
   make eco
   make signoff SIGNOFF_NAMES=lcal_eco1 SIGNOFF_ARGS=--release

``make eco`` builds release 1.1 in ``build/eco1``: it applies the patch in ``eco/`` to a copy of the sources, resynthesises that copy for the proofs, and runs the ECO script on the release 1.0 database in ``build/lcal``, which it rebuilds first if it is missing.
``make signoff`` runs, for each configuration in ``SIGNOFF_NAMES`` (``lcal`` and ``lcal_eco1`` by default at this commit), the flow or the ECO, every own check and the whole sign-off.
``make eco-checks`` runs the own checks of the ECO's layout alone, and ``make views`` builds the views of both releases, release 1.1's into ``build/eco1/handoff``, and compares the two sets.

2.2 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

Figures of release 1.1 come from run REL1.1: ``make signoff SIGNOFF_NAMES=lcal_eco1 SIGNOFF_ARGS=--release`` from a fresh clone of ``200a850``, with an empty build folder and home directory (``runs/rel1_1_release.rst``).
Run E1 (commit ``82b5bec``, ``runs/e1_eco_delay_reset.rst``) gave the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS
     - REL1.1: SIGNOFF PASS with ``--release``, 30 checks passed, 5,757 s; goals 10 of 10, record 18 of 18; own checks 16 of 16
   * - Setup, func and shift, SS / TT / FF
     - positive
     - +17.0 / +78.2 / +106.6 ps (func); shift +4,563 ps at SS (release 1.0: +17.0 / +78.0 / +106.6)
   * - Hold, func and shift, SS / TT / FF
     - positive
     - +26.5 / +15.6 / +7.9 ps (FF: shift +7.904, func +8.435 ps)
   * - No start cell moved, resized or removed
     - 0
     - 0 moved, 0 resized, 0 removed
   * - Cells added
     - at most 3
     - 3 (fill not counted)
   * - Nets rerouted
     - at most 24
     - 8
   * - Ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged (frozen check)
   * - Equivalence with the release 1.1 RTL
     - proved
     - sign-off equiv 6 of 6, rtl 7 of 7; own proof in 94 s
   * - Difference from release 1.0
     - only the two reset values
     - the proof against the release 1.0 netlist fails at exactly ``u_ctrl/delay_pending[2]`` and ``u_ctrl/delay_value[2]``, with the clk_qtr reset asserted
   * - Bench on the release 1.1 RTL and the ECO's netlist
     - every run
     - 12 of 12 runs; with DELAY reset 16 put back, runs ``delay`` and ``reset`` fail
   * - Coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 98.5% lines, 97.0% branches; 28 of 30 and 20 of 20
   * - Static IR drop, power
     - 2%
     - 0.94% (6.57 mV, VSS); 252.7 mW
   * - DRC, LVS
     - none
     - DRC 0 judged; LVS 7 of 7
   * - Clock trees, SLVT
     - as release 1.0
     - the flow's clock checks print the same lines as release 1.0's; SLVT 12.80%

2.3 Closed items
~~~~~~~~~~~~~~~~

- Release: run REL1.1 gives SIGNOFF PASS with ``--release`` from a clean clone of ``200a850``; the frozen check passes 6 of 6 and the goals 10 of 10.
- CI ran the ECO, its function group and its two proofs until the ECO left main, within the 30-minute aim (1,539 s alone at ``3e0db3a``).
- The ECO script, its sign-off configuration and its goals; ``make eco``, ``make eco-checks``, and ``make signoff`` for both configurations, at that commit.
- The release 1.1 views (``make views``, ``build/eco1/handoff``): LEF and SDC equal release 1.0's, Liberty models with the same text and figures within 0.12 ps, area +0.219 um2 (integration notes, section 10).
- DELAY's reset value for each release in the interface description (section 8) and the specification (section 8.2).

2.4 Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- E1's own checks passed 15 of 16: the difference proof against release 1.0 failed when the equivalence tool's suspect search stopped early. The fixed check (commit ``f98417b``) judges the comparison's counts; in REL1.1 the search stopped early again (40,823 points undecided) and the check passed on the counts. The tool's lines are in ``tools/logs/``.
- No whole ``make signoff`` of both configurations has run at ``200a850``; release 1.0 rests on REL1, RC1 and RC2.
- Release 1.0 has no spare cells, so this change is not metal-only: the three gates need new base layers.
- The own proof pairs the two changed registers by name before the equivalence tool runs; without that it gave no answer in 830 s.
- CI's margin to the 30-minute aim is 261 s (run at ``3e0db3a``); routing takes 89 s longer with the source checks beside it.
- Release 1.0's open items (section 1.4) stay open in release 1.1.

3. Release 2.0
--------------

Release 2.0 is a re-spin of the block on release 1.0's footprint: DELAY's reset value of 20 in the RTL, 80 spare-cell islands, and the hand-off faults of release 1.0 fixed.
Release 2.0 is commit ``2847bea8cb3d7ded5b17abcd0ba49404f5d29e35``.
Its release run is REL2.0D (``runs/rel2_0d_release.rst``), and the README of that commit gives its targets and results.

.. code-block:: sh

   git checkout 2847bea8cb3d7ded5b17abcd0ba49404f5d29e35
   make signoff SIGNOFF_ARGS=--release

Release 2.0's RTL, constraints and flow scripts are those of every commit of main up to ``a01c2a4``, so ``make final`` there builds release 2.0's routed database.

4. Release 2.1
--------------

Release 2.1 acknowledges a freeze before the first sync pulse, with CONTROL bit 5 to turn that off (interface description, sections 5.2 and 8).
It is a metal-only ECO on release 2.0's routed database: ``flow/eco_freeze_ack.tcl`` rewires 9 spare cells of 3 islands and routes again only the nets whose pins changed.
The RTL, model and bench changes are the patch ``eco/freeze_ack.patch``, which make applies to a copy of the sources in the build folder, and ``make eco`` resynthesises that copy for the proofs, on release 2.0's operator choices (run E3).
Its sign-off configuration is ``signoff/lcal_eco2.toml``, with the same locked limits, a ``[frozen]`` table that starts from release 2.0's routed layout, and goals on the frozen figures and the slack.
The README gives release 2.1's targets and results, ``runs/e2_freeze_ack_eco.rst`` the ECO's first run, ``runs/rel2_1_release.rst`` its release run REL2.1 with the runs REL2.1B and REL2.1C of the own checks that REL2.1 ran wrongly, and ``runs/rel2_1d_release.rst`` the release run REL2.1D on the fixed rules.
Release 2.1 is not signed off: its sign-off fails on the equivalence check alone, with 209 registers of the LMS engine undecided (runs E3 and REL2.1D; cause in run E4).
The bench that drives the core-only reset in all four divider phases (run E5) came after the release commit; it runs on the same layout.

4.1 Targets and results
~~~~~~~~~~~~~~~~~~~~~~~

Figures from run REL2.1; run REL2.1D built the same routed DEFs and gave the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - Target (Hickory-LCAL requirements)
     - Limit
     - Release 2.1 (REL2.1)
   * - Setup, func, SS
     - positive; within 1 ps of release 2.0 or better
     - +20.1 ps (``slc_soft[183]``; release 2.0 +18.5 ps)
   * - Hold, FF, func / shift
     - positive; within 1 ps of release 2.0
     - +10.2 / +10.2 ps
   * - Skew clk_sym to clk_half / clk_qtr at crossing registers
     - 60 ps
     - 15.2 / 24.0 ps
   * - SLVT share
     - at most 35%
     - 14.57%
   * - Static IR drop per rail
     - 2%
     - 0.95% (VSS, 6.63 mV), VDD 0.83% (5.78 mV); 254.2 mW
   * - DRC, LVS
     - none
     - DRC 3 of 3, LVS 7 of 7
   * - Equivalence, structure, crossings
     - proved
     - equiv 5 of 6 (209 registers undecided; 345 in run E2), rtl 7 of 7, structure 6 of 6, crossings 11 of 11, frozen 15 of 15
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.5% / 97.0%; 28 of 30, 20 of 20

The ECO's own targets (sign-off's frozen check against release 2.0's routed layout, and the project's ECO checks):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
   * - Cells added, removed, moved, resized (fill included)
     - 0
     - 0, 0, 0, 0 (frozen check)
   * - Ports, pins, pin order, outline, clock tree, placement, base layers
     - unchanged
     - unchanged (frozen check, 15 of 15 items)
   * - Layers V5 to M9
     - unchanged
     - unchanged (frozen check); M6 and M7 held by routing the ECO's nets on M2 to M5
   * - Nets rerouted
     - at most 22
     - 22 (the nets whose pins changed); every other net keeps release 2.0's wiring
   * - Spare cells used
     - from the islands
     - 9 cells of islands spare_010, spare_067 and spare_072
   * - Masks changed
     - metal and via only
     - M2 to M5, V1 to V4 (``eco/freeze_ack_masks.txt``)
   * - Difference from release 2.0
     - exactly the changed registers
     - the acknowledge, reply data bit 5 and the spare flop of CONTROL bit 5 (``runs/e2_difference_proof.rst``)
   * - Bench on release 2.0's RTL
     - must fail
     - fails in ``freeze`` and ``reset`` on mismatches (``runs/e2_bench_on_release_2_0.rst``)
   * - Flops not scan-tested
     - stated
     - 1 of 17,267 (the spare flop of CONTROL bit 5)

4.2 Open items
~~~~~~~~~~~~~~

- Sign-off's equivalence check of ``lcal_eco2``: 209 of 17,262 registers' next states undecided, the sums of 6 of the LMS engine's 16 channels (runs E3 and REL2.1D). The resynthesis of the patched RTL maps the table logic in front of them anew, and their inputs arrive 21 to 47 ps earlier than in release 2.0's synthesis (run E4). The project's own proof of the ECO against the release 2.1 RTL ends undecided for the same cause. Both stood in ``signoff/pending`` until commit ``c346ce7``.
- The spare flop of CONTROL bit 5 is on no scan chain.
- The release 2.1 bench drives the core-only reset in all four divider phases since run E5, after the release commit.
- Release 3.0 has release 2.1's change in its RTL and two faults of release 2.1 fixed (section 5).

4.3 Rebuilding
~~~~~~~~~~~~~~

.. code-block:: sh

   git checkout 04fa507172f69d7631b03635b7fe14e1a3172775
   make signoff SIGNOFF_ARGS=--release

At that commit ``make signoff`` rebuilds release 2.0 in ``build/lcal``, then the ECO in ``build/eco2``, and runs every own check and the whole sign-off of both configurations.
There ``make eco`` builds the ECO alone, ``make eco-checks`` runs the ECO's own checks, and ``make views`` builds the views of both releases, release 2.1's into ``build/eco2/handoff`` with the mask list ``lcal_masks.txt``.
The ECO's patch, scripts and sign-off configuration stay in the tree after release 3.0 (``eco/``, ``flow/eco*.tcl``, ``flow/eco.mk``, ``signoff/lcal_eco2.toml``), but the sources hold the patch from commit ``056a021`` on, so they run only at commit ``a01c2a4`` or earlier.

5. Release 3.0
--------------

Release 3.0 is a re-spin of the block from its RTL on release 1.0's footprint.
It holds release 2.1's change (a freeze acknowledged before the first sync pulse, CONTROL bit 5) in the RTL, with bit 5 in an ordinary scan flop, and fixes two faults of release 2.1:

- The LMS step takes a segment's Gray sign where ``acc(4)`` or ``acc(12)`` is 0, so an entry at offset 0, slope 0 steps again (run B2).
- In WAIT_SYNC ``eq_frz_req`` reaches the freeze flop through a two-flop synchroniser, and the equalizer synchronises ``eq_frz_ack`` until the first common clk_qtr edge after the first sync pulse (run B3).

Release 3.0 is commit ``c346ce722c11e05990183d1387b32e75e89bfde6``.
Its release run is REL3.0 (``runs/rel3_0_release.rst``): SIGNOFF PASS with ``--release`` (29 checks, lock and record included) and 19 of 19 own checks.
The README gives its targets and results.

.. code-block:: sh

   git checkout c346ce722c11e05990183d1387b32e75e89bfde6
   make signoff SIGNOFF_ARGS=--release

``make signoff`` builds release 3.0 in ``build/lcal`` and runs every own check and the whole sign-off of ``signoff/lcal.toml``; ``make views`` builds its views into ``build/lcal/handoff``.
