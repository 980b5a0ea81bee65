REL2.1D: release run of release 2.1 on the fixed own-check rules
================================================================

Run REL2.1D is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit ``7f9a404``, with an empty build folder and home.
Commit ``7f9a404`` differs from the release 2.1 commit ``04fa507`` in documents only (README, releases, run records), so the run builds and checks release 2.1 as handed off.
It is the first whole release run with the ECO's four-state rule and the views compare that run REL2.1 found faulty (fixed in ``37fbc54`` and ``04fa507``).
It started at 08:44:45 UTC and ended at 11:27:27 UTC (9,762 s; sign-off 3,055 s for ``lcal`` and 3,458 s for ``lcal_eco2``).

1. Verdict
----------

::

   lcal: 19 of 19 checks passed; SIGNOFF PASS lcal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   lcal_eco2: 19 of 21 checks passed; SIGNOFF FAIL lcal_eco2 (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   ERROR equiv        5 of 6 items passed, 1816 s
           error registers: 209 of 17262 registers' next states are undecided: u_lms.g_phase[0].g_bit[0].u_channel.sum[10], ...

- ``lcal``: release 2.0 passes again, with every own check. Its routed DEF has the SHA-256 of runs REL2.0D and REL2.1 (``cbcb115e64cf...``).
- ``lcal_eco2``: every check but equiv passes; equiv leaves the same 209 registers undecided as runs E3 and REL2.1 (cause in run E4). The ECO's routed DEF has run REL2.1's SHA-256 (``d7930ba00c44...``).
- Own checks of release 2.1: 19 of 21 pass. ``eco_equivalence`` ends undecided after 600 s, for the same cause. The 21st is the sign-off line above.

2. Lock not compared inside the run
-----------------------------------

- The clone stood in a folder with no locked limits beside it, so sign-off noted ``there is no ../shared/lock, so nothing was compared`` and took the lock check as not applicable for both configurations. Run REL2.1 ran from a folder beside them and passed it.
- ``signoff run signoff/NAME.toml --only lock`` from the working copy of commit ``c93e04b``, whose configurations and limits equal ``7f9a404``'s, passes for both: ``PASS lock 2 of 2 items passed`` (``lcal``) and ``PASS lock 1 of 1 items passed`` (``lcal_eco2``).

3. Own checks whose rules changed after run REL2.1
--------------------------------------------------

::

   four_state               pass FOUR-STATE PASS
   scan_flush               pass SCAN-FLUSH PASS
   divider_phase            pass DIVIDER-PHASE PASS
   views                    pass tclsh checks/views_alike.tcl build/lcal/handoff build/eco2/handoff

- Scan flush on the ECO's netlist: chain 6 ``980 flops 1012 inversions 471 bits checked 0 errors``.
- Views: ``pass lcal.lef: 1734 pins equal, in another order``; the four SDC views equal; the six Liberty models have release 2.0's text, with the largest change of a figure 8.99 ps at SS, 5.84 ps at TT and 4.01 ps at FF.

4. Figures
----------

Equal to run REL2.1's in every figure that sign-off reports:

==============================  ==========================  ==========================
Figure                          Release 2.0 (REL2.1D)       Release 2.1 (REL2.1D)
==============================  ==========================  ==========================
Setup, func, SS / TT / FF       +18.514 / +77.038 /         +20.134 / +76.593 /
                                +108.646 ps                 +108.580 ps
Hold, FF, func / shift          +10.215 / +10.215 ps        +10.215 / +10.215 ps
Static IR drop                  0.9467% (6.627 mV)          0.9467% (6.627 mV)
Power, workload                 254.198 mW                  254.199 mW
Wire length                     925,579 um                  925,753 um
Cells added, removed, moved,    -                           0, 0, 0, 0
resized
Mutants, all / control          28 of 30, 20 of 20          28 of 30, 20 of 20
==============================  ==========================  ==========================

5. What failed or went unchecked
--------------------------------

- Sign-off's equivalence check of ``lcal_eco2`` (209 registers undecided), so release 2.1 is not signed off.
- The project's own proof of the ECO against the release 2.1 RTL (undecided after 600 s).
- The lock check inside the run (section 2).
- The bench of commit ``7f9a404`` drives the core-only reset in one divider phase; run E5 extends it after this run, on the same layout.
