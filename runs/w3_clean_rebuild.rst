W3: clean rebuild of the signed-off layout
==========================================

A fresh clone of commit ``6c9d9a9`` in a folder outside the working copy, with no build folder and an empty home directory, ran ``make signoff`` at the pinned 4 threads of the flow and ``-j 4`` of the sign-off.
Commit ``6c9d9a9`` holds the RTL, constraints and layout scripts of commit ``7a6748e``, the layout of run W2; later commits between the two changed the Makefile's sign-off target, documents, tool notes and the view scripts only.

- Flow from synthesis to GDS: 293 s.
- Own checks: 11 of 11 passed (floorplan at start and after placement, SLVT share, density, router violations, routed slack, clock trees at SS and FF, equivalence of the final netlist in 37 s, four-state reset, scan flush).
- Sign-off: SIGNOFF PASS, 28 checks passed in 2,804 s; lock, frozen, antenna, rebuilt, levels and faults were not applicable.
- Sign-off's ``lock`` check found no locked limits folder beside the clone, so it was not applicable there. ``signoff lock`` in the working copy gives LOCK PASS.
- ``record`` passed 18 of 18 items: every main figure lies within 2% of ``runs/signoff.csv``, which W2 wrote.
- The summary line of each own check showed make's last line instead of the check's figure; ``checks/signoff_all.sh`` now takes the figure from the stage's own log.

W2 against W3
-------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - W2
     - W3
   * - setup slack, worst (func, SS)
     - +3.775 ps
     - +3.775 ps
   * - hold slack, worst (FF)
     - +9.632 ps
     - +9.632 ps
   * - wire length
     - 912,255 um
     - 912,254.9 um
   * - placed cells
     - 124,411
     - 124,411
   * - router violations
     - 0
     - 0
   * - synthesised cells
     - 101,343
     - 101,343
   * - die area
     - 41,390.1 um2
     - 41,390.1 um2
   * - power (workload, TT)
     - 252.415 mW
     - 252.415 mW
   * - static IR drop, worst rail
     - 0.93%
     - 0.93% (6.54 mV)
   * - DRC markers judged
     - 0
     - 0

The rebuild gave the same layout: every figure agrees to the digits that sign-off reports.
No cause of difference had to be found, since there was none.
The flow pins its thread count, and its stages rerun on the content of their inputs, so a clean clone takes the same path as the working copy.
The layout of run C4 was also built twice, in two build folders, and gave byte-identical DEF files.
