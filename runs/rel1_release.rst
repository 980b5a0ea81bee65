REL1: release sign-off from a clean clone
=========================================

Release 1.0 is signed off by ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of the release commit, with an empty build folder and an empty home directory.
The layout inputs (RTL, constraints, flow scripts and settings) of every step below are those of commit ``1d5e129``.

1. First attempt (commit ``9e6a45a``)
--------------------------------------

- A fresh clone of ``9e6a45a`` ran ``make signoff SIGNOFF_ARGS="--release --record"``.
- Flow and own checks: 13 of 13 passed.
- Sign-off stopped at once with SIGNOFF ERROR: "CI and releases compare figures with the record; write it in a run of your own".
- ``runs/signoff.csv`` still held the figures of run W2, on the layout of ``7a6748e``.
- Fix: write the record of the release layout in a run of its own (REC1), commit it, and run the release sign-off without ``--record``.

2. Record run REC1 (working copy at ``409f3bb``)
------------------------------------------------

``make final`` at the pinned 4 threads, then ``signoff run signoff/lcal.toml --only size,placement,parasitics,slack,routing,power,bench,constrained --record -j 8``.

- SIGNOFF PARTIAL, as an ``--only`` run is: 8 checks run, 8 passed (size 2/2, bench 16/16, placement 4/4, parasitics 3/3, slack 36/36, power 4/4, routing 6/6, constrained 19/19).
- ``record`` wrote 13 figures to ``runs/signoff.csv``; commit ``f67abfc`` holds them.
- Setup +17.016 ps (func, SS, ``slc_soft[77]`` into ``u_port_in/s1_code[77]``), hold +7.903 ps (shift, FF, ``slc_soft[484]``), power 252.699 mW, wire 904,381 um, die 41,193.7 um2, cell area 17,028.3 um2, synthesised cells 100,584.
- Sign-off's function group on the same working copy (``make function``): lock 2/2, design 14/14, bench 16/16, coverage 3/3 (98.47% lines, 96.98% branches), mutants 2/2 (28 of 30, 20 of 20 in control; survivors 14 and 32 are the two equivalent ones).

3. REL1 (commit ``f67abfc``)
--------------------------------

A fresh clone of ``f67abfc`` in a folder beside the working copy, where sign-off's lock check finds the locked limits, with an empty build folder (a link to an empty folder under ``/var/cache``) and an empty home directory, ran ``make signoff SIGNOFF_ARGS=--release``.
The flow ran at its pinned 4 threads and the sign-off at ``-j 4``.

- Verdict: SIGNOFF PASS with ``--release``: 29 checks passed, 2,791 s; frozen, antenna, rebuilt, levels and faults not applicable; ``signoff/pending`` empty.
- ``lock`` passed 2 of 2: the locked limits and the project's copy agree.
- ``record`` passed 18 of 18: every figure lies within its tolerance of REC1's ``runs/signoff.csv``.
- ``goals``: die area 41,194 um2 (at most 41,400), 72 symbols per cycle, latency 5 cycles.
- Own checks, 13 of 13 passed (``build/signoff_all/summary.txt``):

.. code-block:: text

   flow                     pass flow: finish took 16 s
   check_floorplan_start    pass pass: utilisation 63.84% within 62.5% to 64.5%
   check_floorplan_placed   pass pass: utilisation 65.93% within 62.5% to 68%
   check_slvt               pass pass: SLVT share 12.80% within 35%
   check_density            pass pass: fullest bin 65.5% at column 7 row 9 (x 72.3 um, y 91.1 um), within 70%
   check_router_drc         pass pass build/lcal/reports/trim_port_hold_drc.rpt: no router violations
   check_routed_slack       pass pass build/lcal/reports/timing_final_fast_shift.txt: worst hold slack 10.0 ps
   check_clock_tree_slow    pass pass clk_sym insertion 318.7 ps, limit 380 ps
   check_clock_tree_fast    pass pass clk_sym insertion 210.0 ps, limit 380 ps
   equivalence              pass equivalence: PASS in 48 s
   four_state               pass FOUR-STATE PASS
   scan_flush               pass SCAN-FLUSH PASS
   divider_phase            pass DIVIDER-PHASE PASS
   signoff                  pass SIGNOFF PASS lcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures:

- Setup, func: +17.0 ps at SS (``slc_soft[77]`` into ``u_port_in/s1_code[77]``), +78.0 ps at TT, +106.6 ps at FF; shift +4,563 ps at SS.
- Hold: +26.5 ps at SS, +15.6 ps at TT, +8.4 ps (func) and +7.9 ps (shift) at FF, both on ``slc_soft[484]`` into its port flop.
- IR drop: VDD 0.82% (5.72 mV), VSS 0.94% (6.57 mV), both at ``u_delay/g_ram[0]``, fed over the 17 M9 pin shapes of each rail.
- Power: 252.7 mW (workload run, func, TT).
- DRC: 3 of 3 items; 0 markers judged; 83,101 markers in 14 rules that stock blocks also break, not judged; the deck ran on 88 of 437 windows; the register files are black boxes taken as their LEF pins.
- LVS: 7 of 7 items; 0 shorts, 0 of 133,534 nets open; the kit has no LVS deck, so metal and vias were traced to cell pins.
- Equivalence with the synthesised netlist: 883 of 883 outputs, 17,261 of 17,261 register next states, 5,248 of 5,248 macro inputs, with scan_en = 0.
- Port registers around their clock's mean, SS func: clk_sym 4.5 ps (limit 33.9), clk_half 10.6 ps (limit 67.8); clock slew 31.1 ps at TT (limit 60).
- Coverage: 98.47% lines, 96.98% branches. Mutants: 28 of 30 caught, 20 of 20 in control logic; survivors 14 and 32 are the two equivalent ones.

Every figure that REC1 and the main working copy's own checks also measured came out the same to the digits reported, so the README's figures, first written from REC1, agree with REL1.
