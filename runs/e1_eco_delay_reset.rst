E1: release 1.1, the DELAY reset ECO
=====================================

Release 1.1 makes DELAY come out of reset at 20 instead of 16.
It is built as an ECO on the routed release 1.0 database (``make final`` of the release 1.0 sources), with the RTL, model, test and specification changes in the patch ``eco/delay_reset_20.patch``.
The runs below are REC2 (``signoff run signoff/lcal_eco1.toml -j 4 --record`` on the working copy at ``9443136``, ECO script of that commit) and E1 (``make signoff SIGNOFF_NAMES=lcal_eco1`` from a fresh clone of ``82b5bec``).

1. The gate change
------------------

The ECO script ``flow/eco_delay_reset.tcl`` found the registers by their RTL names, the reset net by walking back from their D pins, and changed only bit 2 (16 xor 20 = 4).
Its report (``build/eco1/reports/eco_changes.txt``):

.. code-block:: text

   DELAY reset 16 to 20 changes bits 2
   u_ctrl/delay_pending[2]$_SDFFE_PP0P_: D from _141019_ (AO33x2_ASAP7_75t_R), reset net net7598 (low in reset) at depth 1 in front of D
   u_ctrl/delay_value[2]$_SDFFE_PP0P_: D from _186741_ (OA211x2_ASAP7_75t_L), reset net net7598 (low in reset) at depth 1 in front of D
   added eco1_reset_inverter (INVx1_ASAP7_75t_R) on net7598, output eco1_reset_inverted
   added eco1_u_ctrl_delay_pending_2_reset (OR2x2_ASAP7_75t_R): A _050166_, B eco1_reset_inverted, Y eco1_u_ctrl_delay_pending_2_d to u_ctrl/delay_pending[2]$_SDFFE_PP0P_/D
   added eco1_u_ctrl_delay_value_2_reset (OR2x2_ASAP7_75t_R): A _102098_, B eco1_reset_inverted, Y eco1_u_ctrl_delay_value_2_d to u_ctrl/delay_value[2]$_SDFFE_PP0P_/D
   placed eco1_reset_inverter at (64.962, 66.690) MX, 0.38 um from u_ctrl/delay_pending[2]$_SDFFE_PP0P_; fillers taken out: FILLER_243_1183 FILLER_243_1185
   placed eco1_u_ctrl_delay_pending_2_reset at (64.638, 66.690) MX, 0.70 um from u_ctrl/delay_pending[2]$_SDFFE_PP0P_; fillers taken out: FILLER_243_1177 FILLER_243_1179 FILLER_243_1181
   placed eco1_u_ctrl_delay_value_2_reset at (59.994, 65.610) MX, 0.43 um from u_ctrl/delay_value[2]$_SDFFE_PP0P_; fillers taken out: FILLER_239_1091 FILLER_239_1093 FILLER_239_1095
   nets routed again: _050166_ _102098_ net7598 eco1_reset_inverted eco1_u_ctrl_delay_pending_2_d eco1_u_ctrl_delay_value_2_d
   wiring faults after routing: 0

- The only net of the clk_qtr reset tree in the two D cones is active low, and no cell of the kit ORs an inverted input, so one inverter serves both OR gates.
- The detailed router left 0 violations after its second pass (one M2 spacing marker after the first); the ECO stage takes about 1 minute.
- One half-width filler (``eco1_fill_243_1186``) fills the rest of the inverter's fill run.
- A comparison of the two DEF files: 8 fillers removed, 4 instances added (3 gates, 1 filler), 5 nets with other wires (the 3 touched old nets and 2 neighbours that the router moved, ``_028863_`` and ``_050190_``), 3 new nets.
- ``doc/images/eco1_cells.png`` shows the three cells (outlined) among their neighbours, M1 and M2.

2. Frozen figures
-----------------

Sign-off's frozen check compares the ECO's DEF with the release 1.0 DEF and keeps ports, pins, pin order, outline, clock tree and placement (run REC2):

==================  =====  =====  ==================================================
Figure              Value  Goal   Reason of the goal
==================  =====  =====  ==================================================
cells_added         3      3      two OR gates and one inverter; fill not counted
cells_removed       0      0      the gates go in front of the D pins
cells_moved         0      0      new cells go into fill
cells_resized       0      0      a functional change, not a timing repair
nets_rerouted       8      24     six nets whose pins change, and router neighbours
==================  =====  =====  ==================================================

REC2 failed the frozen check on its configuration alone: the first ``[frozen]`` table listed the eight removed fillers under ``except``, and sign-off fails an ``except`` name that matches no change, since its placement check does not count fill.
The list was removed (commit ``1a3671b``), and the goals on added and removed cells were set to what sign-off counts (commit ``82b5bec``).

3. Equivalence
--------------

- Sign-off, REC2: ``equiv`` 6 of 6 items (the ECO's netlist against the resynthesised release 1.1 RTL) and ``rtl`` 7 of 7 items (against the release 1.1 Verilog; 2,047 of 57,912 compare points rest on 20,000 random cycles, as in release 1.0).
- Own proof (``make eco-equivalence``): the ECO's netlist against the release 1.1 RTL, with the release 1.1 resynthesis's stages as hints, proved equal in 80 s (mode replace, reset held 48 cycles, scan_en = 0).
- Synthesis names the two changed registers ``$_SDFFE_PP1P_`` in the resynthesis (reset to 1) and the ECO's netlist keeps ``$_SDFFE_PP0P_``. With those names apart the proof ended twice without an answer (600 s with the release 1.0 stages, 830 s with the release 1.1 stages). ``tests/pair_register_names.tcl`` gives the proof's copy of the ECO's netlist the resynthesised names, and the proof then passed in 73 s.
- Difference proof against the release 1.0 netlist (``make eco-equivalence-release``, registers paired by name), which must fail at exactly the two registers. It passed: the equivalence tool exited 1 with differences at the data inputs of ``u_ctrl/delay_pending[2]`` and ``u_ctrl/delay_value[2]`` alone, and named the ECO's inverter ``eco1_reset_inverter`` as the suspect cell. The tool's lines and the check's are in ``tools/logs/e1_difference_proof.txt``.
- All 883 outputs and the other 75,343 compare points agree; the two points differ only with the output of ``u_clkgen/rst_qtr`` at 0. That flop has only a QN pin, so its output is 0 while the clk_qtr reset is asserted, and the difference is the reset value alone.
- The check was seen to fail: the release 1.0 netlist against itself (the equivalence tool's exit status 0) and a register list without ``u_ctrl/delay_value[2]`` both made it exit 1.

4. Timing before and after
--------------------------

Worst slack over the whole block, sign-off (REL1 against REC2):

=====================  ==============  ==============
Figure                 Release 1.0     Release 1.1
=====================  ==============  ==============
setup, func, SS        +17.016 ps      +17.016 ps
setup, shift, SS       +4,563 ps       +4,563 ps
hold, func, FF         +8.4 ps         +8.435 ps
hold, shift, FF        +7.903 ps       +7.904 ps
power                  252.699 mW      252.699 mW
signal wire            904,381 um      904,392 um
=====================  ==============  ==============

The flow's own routed timing (``make eco-slack`` against the release's checks, each corner in a session of its own) gave the same worst figures in every mode and corner, +15.9 ps setup at SS and +10.0 ps hold at FF, but for FF shift setup (+5,093.5 to +5,093.7 ps).
The clock-tree checks at SS and FF printed the same lines for both databases.

Paths into the two registers (``make eco-paths``, flow's extraction):

=============================  ========  ==============  ==============
Register, check                Corner    Release 1.0     Release 1.1
=============================  ========  ==============  ==============
delay_pending[2], setup        SS        +278.6 ps       +243.6 ps
delay_value[2], setup          SS        +103.5 ps       +66.1 ps
delay_pending[2], hold         FF        +48.7 ps        +63.6 ps
delay_value[2], hold           FF        +60.3 ps        +75.5 ps
=============================  ========  ==============  ==============

The OR gate adds its delay to every path into the two D pins; the worst setup path into ``delay_value[2]`` starts at ``u_clkgen/sync_event`` (clk_sym to clk_qtr).

5. Bench
--------

- The patched bench keeps 12 runs. The ``reset`` run reads DELAY in the first ring access after the core's reset and expects 20; the ``delay`` run starts with a window on the reset value with the decoder's mask 20 clk_half cycles late and DELAY never written; the other ten runs write DELAY 16 with the mask 16 cycles late, as in release 1.0, and their vector files are unchanged.
- ``make eco-bench``: 12 passed, 0 failed. ``make eco-vectors-check``: 12 files equal the patched model. ``make eco-model-test``: 26 tests passed.
- ``make eco-bench-old-reset`` builds the patched bench against the patched RTL with 16 put back and passes only if the bench fails. It failed in 2 runs, as intended:

.. code-block:: text

   delay        FAIL    0.4 s  BENCH FAIL 124041 errors
       ERROR cycle 2227 symbol 0 code 109: expected llr msb 23 lsb -7 (0x5f9), seen msb 22 lsb -7 (0x5b9)
   reset        FAIL    0.3 s  BENCH FAIL 1 errors
       ERROR ring cycle 403 (cycle 5966): reply data to 0x002 expected vld 1 0x0014, seen vld 1 0x0010

- The release 1.0 bench passes unchanged on the release 1.0 RTL: ``make bench``, 12 passed, 0 failed.
- Sign-off's function group on the patched copy (REC2): bench 16 of 16 items, coverage 98.47% of lines and 96.98% of branches, mutants 28 of 30 and 20 of 20 in control logic; the survivors are release 1.0's two equivalent ones (14 and 32). Gate-level runs: 24 of 24 items, on the resynthesis and on the ECO's netlist.

6. What failed or went unchecked
--------------------------------

- REC2: frozen, on the configuration's ``except`` list (section 2). Every other check passed; the run took 5,131 s, with other runs on the machine beside it.
- The patched copy in ``build/eco1/src`` was written again twice while REC2 ran, with the same content (a documentation edit changes the copy's inputs). No check of REC2 failed from it, but that copy was not held still during the run.
- The own proof needs the register names paired first (section 3); the equivalence tool alone gave no answer.

7. Run E1
---------

E1 ran ``make signoff SIGNOFF_NAMES=lcal_eco1`` from a fresh clone of ``82b5bec``, with an empty build folder (a link to an empty folder under ``/var/cache``) and an empty home directory: the release 1.0 flow to GDS, the ECO, every own check of release 1.1 and the whole sign-off of ``lcal_eco1``.

- Verdict: SIGNOFF PASS for ``lcal_eco1``: 30 checks passed, 5,942 s (with CI and run RC1 on the machine beside it); antenna, rebuilt, levels and faults not applicable.
- ``frozen`` passed 6 of 6 items: cells added 3, removed 0, moved 0, resized 0, nets rerouted 8. ``goals`` 10 of 10, ``record`` 18 of 18 against REC2's figures.
- Setup +17.0 ps at SS (func), +78.2 ps at TT, +106.6 ps at FF; shift +4,563 ps at SS. Hold +26.5 ps at SS, +15.6 ps at TT, +8.435 ps (func) and +7.904 ps (shift) at FF.
- IR drop 0.94% (6.57 mV, VSS); power 252.7 mW; DRC 0 judged; LVS 7 of 7; coverage 98.47% of lines and 96.98% of branches; mutants 28 of 30 and 20 of 20.
- Own checks: 15 of 16 passed (``build/signoff_all/lcal_eco1/summary.txt``). The difference proof against release 1.0 failed because the equivalence tool flagged its list of differences as cut (the check's line is quoted in ``tools/README.rst``, section Log excerpts): the tool had compared all 75,345 points and found the two differences, but its suspect search left 40,823 points undecided. Commit ``f98417b`` makes the check judge the comparison's counts; run again in E1's clone at ``2a09bc4``, it passed (``runs/rel1_1_release.rst``, section 1).
- ``make signoff`` therefore ended with exit status 2, as it must with a failed own check.
