X1 to X10: spare-cell islands, first runs
=========================================

Runs X1 to X10 are the first runs of the spare-cell stage (``flow/place_spares.tcl``) on release 2.0's RTL (DELAY resets to 20) and fixed outline.
Each ran ``make final`` at 8 threads in a build folder of its own, then the flow's own checks at 4 or 2 threads, on the working copy of the commits named below.
No whole sign-off has run on any of them; run X2's layout went through sign-off's structure, equivalence and crossings checks.

1. Placement before and after
-----------------------------

Release 1.0 is the layout of tag ``v1.0`` rebuilt in this folder (routed DEF sha256 ``b5b4967b...``).
The placed figures are those of the floorplan and density checks on each ``place_detail.odb``; placed slack is the flow's estimate at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - X10
   * - Islands / spare cells
     - 0 / 0
     - 80 / 1,120
   * - Spare share of logic cells (final)
     - 0
     - 0.94% of 118,653
   * - Utilisation at placement, with / without spare cells
     - 65.93% / 65.93%
     - 66.28% / 65.91%
   * - Placed worst setup slack, SS, ideal clocks
     - -52.8 ps
     - -12.2 ps (X2)
   * - Fullest 10 um bin at placement
     - 65.5%
     - 69.4% (column 7 row 4, beside a delay macro)

The stage's log (X2 to X4, same islands):

::

   place_spares: 36 islands on the checkerboard
   place_spares: 60 islands after the cover
   place_spares: 65 islands after the south strip
   place_spares: group ring, 67 flops in 5 bins, 1 islands added
   place_spares: group control, 212 flops in 18 bins, 5 islands added
   place_spares: group lms_step, 43 flops in 10 bins, 1 islands added
   place_spares: group lane_control, 160 flops in 40 bins, 7 islands added
   place_spares: 79 islands, 1106 spare cells, 1.01% of 109037 logic cells
   place_spares: south strip 15 islands, 4.09 per 1,000 um2; rest of the core 64 islands, 1.75 per 1,000 um2

The share of 1.01% counts the logic cells after global placement; the final database holds about 118,500 logic cells, so the share there is 0.93%.

2. Runs
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF func / shift (ps)
     - clk_sym insertion / skew (ps)
     - Finding
   * - release 1.0
     - none
     - +15.9
     - +10.0 / +10.0
     - 318.7 / 16.0
     - the flow's own routed figures (sign-off: +17.0 and +7.9 ps)
   * - X1
     - 74 islands, 22 um pitch, clock root margin 10 um, spare flops on their domain's root net
     - +13.7
     - +10.3 / +11.1
     - 341.8 / 21.1
     - the tree builder put the divider's clock gates behind a leaf buffer (clk_half source latency 115 ps against 90); 4 router shorts against the cut obstructions, 2 nm wide
   * - X2
     - 24 um pitch, 79 islands, root margin 20 um, divider cells hung on the root after the tree, 0.072 um strap gap
     - +0.5
     - +10.1 / +9.1
     - 342.7 / 21.6
     - source latency back to 89 ps, router clean, spare check passes; clk_sym insertion and setup still short of release 1.0
   * - X3
     - spare flops detached before the tree and hung on the nearest net that drives a flop
     - +14.0
     - +10.5 / +9.6
     - 338.9 / 85.9
     - some such nets lie high in the tree: spare flops at 160 ps on clk_qtr, skew 193.8 ps, the clock check fails
   * - X4
     - spare flops hung only on leaves whose registers are within 10 ps of their clock's mean
     - +14.1
     - +10.3 / +9.4
     - 335.1 / 19.8
     - only 14 of 23 clk_qtr leaves qualify; a spare flop 158 um from the nearest put 40 ps on that leaf's registers (clk_qtr skew 64.2 ps with the spare flops counted, 41.6 without)
   * - X6
     - beyond 20 um, the nearest leaf of the domain instead; clock check reports spare flops apart
     - +10.6
     - +9.7 / +8.2
     - 339.4 / 17.2
     - clock check passes; spare clk_qtr flops at 159 ps, 175 ps before their domain's mean, since the LMS engine's clk_qtr flops are gated
   * - X7
     - island domain from ungated flops only; a lone buffer below the root taken out
     - +4.5
     - +10.1 / +10.1
     - 326.5 / 33.4
     - the buffer served one branch, not the whole tree: clk_sym skew 33.4 ps; reverted
   * - X8
     - island domain from ungated flops only; hold padding trim extended to the LLR outputs
     - +7.1
     - +10.1 / +10.1
     - 342.7 / 34.4
     - spare flops within 22.3 um of their leaf; trim took 53 buffers off, 619 made SLVT; clk_half skew 43.6 ps. A clean-clone CI of this state (commit ``4d65511``, 1,172 s) passed 23 of 25: the density check failed (70.3% in the bin beside a delay macro that the ring island touched), and the scan flush counted the spare flops as flops outside every chain
   * - X9
     - setup repair aims at +20 ps at global and detailed route
     - +15.7
     - +10.1 / +9.4
     - 342.9 / 34.7
     - area +0.4% at route; density still 70.3%
   * - X10
     - islands keep each density bin under 64.7% at global placement (62.9% for narrow bins); scan trace counts spare flops apart
     - +11.0
     - +10.2 / +7.0
     - 340.2 / 20.4
     - density 69.4%, every own check passes; setup and hold at FF short of release 1.0's

- X2 and X3 give the same clk_sym insertion with and without the spare flops in the tree (342.7 and 338.9 ps), so the 20 ps over release 1.0 does not come from the spare flops' clustering. X3's tree has the same 17,195 clk_sym sinks as release 1.0 and one level more (path depth 8 to 11 against 8 to 10).
- The clock-tree stage of X8's scripts, run on release 1.0's placed database (run ISO), rebuilds release 1.0's tree: the root drives BUFx16f trunk buffers and both divider clock gates, and the stage ends at +2.36 / +10.00 ps as release 1.0's did. On release 2.0's placement the tree builder puts a BUFx8 below the root ahead of the whole trunk and builds the trunk of BUFx8 and BUFx6f. The cause is therefore the placement: the islands move the sinks by legalisation, and the tree builder's clustering follows. No setting of the tree stage has been changed for it.
- Between X4, X6 and X8 setup at SS moved from +14.1 to +7.1 ps and clk_sym skew from 19.8 to 34.4 ps for changes that do not touch the clock tree's sinks; the tree builder's result moves with small placement changes.
- The library fix is not the cause of the lost setup: it moves no figure of release 1.0's layout (run L1). It does move the flow's FF hold repair: on release 2.0's placement 443 slicer inputs stay under the trim stage's setup aim of 20 ps, against 218 in release 1.0, and 16 buffers come off against 264 (X2).
- Sign-off on X2's layout (``signoff run signoff/lcal.toml --only structure,crossings,constrained,exceptions,electrical,equiv,rtl``): structure 6 of 6, equiv 6 of 6 and crossings 11 of 11 passed, with the spare cells in the netlist and no ``[[allow]]`` entry.

3. Checks seen to fail
----------------------

- Spare check on a copy of X2's final database with spare_003's NAND2 removed, spare_007's INVx1 output connected to spare_005's tie net and island spare_010 removed: it named each fault (``spare_003: no nand2``, ``spare_007: inv_1/Y drives spare_005_tie``, ``the tie net reaches spare_007_inv_1``, ``126 of 120958 logic cells beyond 25.0 um of an island, the farthest 27.32 um``) and exited 1.
- Footprint check on a copy of release 1.0's final DEF with ``llr_out[0]`` moved 48 nm south: ``FAIL pins: 1 changed or missing, 0 new, of 1734``, exit 1.
- Sign-off's frozen check cannot stand in: with a start DEF of die, rows and pins only it stops with ``start.v holds no cell in lcal`` (124 s), so the own footprint check does the job.
