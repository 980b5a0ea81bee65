REL1.1: release 1.1 sign-off
============================

Release 1.1 is the DELAY reset ECO of ``runs/e1_eco_delay_reset.rst``.
It is commit ``200a850``, tagged ``v1.1``, signed off by run REL1.1 (section 3).
Between E1's commit ``82b5bec`` and ``200a850`` only the difference proof's script, the tools notes, the README and the run records changed; the layout inputs (RTL, constraints, flow and ECO scripts, settings) are the same.

1. E1's own check that failed
-----------------------------

In E1 (and once in CI at ``1a3671b``), the difference proof against release 1.0 failed on a list of differences that the equivalence tool had cut short (the check's line is quoted in ``tools/README.rst``, section Log excerpts).
The tool had compared all 75,345 compare points and found the same two differences, but its search for suspect cells, which follows the comparison, left 40,823 points undecided and flagged its list as cut.
The same job, run again by hand in the CI clone, decided every point. The fixed check, run in E1's clone after ``git pull`` to ``2a09bc4`` (``make eco-equivalence-release``), passed.
Commit ``f98417b`` makes the check judge the comparison's counts (every compare point compared, every difference listed, exactly the two named registers) and print a note when the diagnosis stops early.
CI at ``2a09bc4`` (clean clone, empty home) then passed 28 of 28 steps in 2,740 s, with two sign-off runs on the machine beside it; its six ECO steps took 376 s.

2. Release 1.0 record
---------------------

Run RC1 checked that the rebuilt release 1.0 layout still meets its record: ``signoff run signoff/lcal.toml --only size,placement,parasitics,slack,routing,power,bench,constrained,record -j 4`` on the working copy's ``make final`` (commit ``82b5bec``).

- SIGNOFF PARTIAL, as an ``--only`` run is: 9 checks run, 9 passed; ``record`` 14 of 14 items passed.
- The own checks of the rebuilt release 1.0 layout printed the same figures as run REL1 (setup +15.9 ps at SS and hold +10.0 ps at FF in the flow's timing, clk_sym insertion 318.7 ps at SS and 210.0 ps at FF, SLVT 12.80%).

Run RC2 repeated the check on the release 1.0 layout that REL1.1's clean clone of ``200a850`` had built, with the same command and ``--out build/signoff/rc2``.

- SIGNOFF PARTIAL: 9 checks run, 9 passed, 3,620 s; ``record`` 14 of 14 items passed.
- Setup +17.016 ps at SS and hold +7.903 ps at FF, as in REL1; 93,960 endpoints timed; power 252.7 mW.

The routed DEF of release 1.0 is the same file in three builds: the working copy (commit ``82b5bec``), E1's clone and REL1.1's clone (SHA-256 ``b5b4967b...``).
The ECO's routed DEF is the same file in the working copy and in REL1.1's clone (SHA-256 ``68a44111...``).

3. REL1.1
---------

REL1.1 ran ``make signoff SIGNOFF_NAMES=lcal_eco1 SIGNOFF_ARGS=--release`` in a fresh clone of ``200a850``, with an empty build folder (a link to an empty folder under ``/var/cache``) and an empty home directory.
It built release 1.0 to GDS, applied the patch, ran the ECO, every own check of release 1.1 and the whole sign-off of ``lcal_eco1`` with ``--release``.
It took 7,224 s: 984 s for the release 1.0 flow and the ECO, 483 s for the other own checks, 5,757 s for sign-off. CI ran beside it for its first 2,827 s.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1236 s
   PASS  equiv        6 of 6 items passed, 1952 s
   PASS  slack        36 of 36 items passed, 2615 s
   PASS  rtl          7 of 7 items passed, 3582 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lcal_eco1: 16 of 16 checks passed; SIGNOFF PASS lcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

- Verdict: SIGNOFF PASS with ``--release`` (report: release true, nothing not run); ``signoff/pending`` is empty.
- Frozen figures: cells added 3, removed 0, moved 0, resized 0, nets rerouted 8; ports, pins, pin order, outline, clock tree and placement 0 changes each.
- Every figure equals E1's: setup +17.016 ps at SS (func), +78.16 ps at TT, +106.63 ps at FF, shift +4,562.9 ps at SS; hold +26.543 ps at SS, +15.636 ps at TT, +8.435 ps (func) and +7.904 ps (shift) at FF.
- IR drop 0.939% (6.57 mV, VSS) and 0.817% (5.72 mV, VDD); power 252.7 mW; DRC 0 judged (83,099 markers in 14 rules that stock blocks also break); LVS 7 of 7; coverage 98.47% of lines and 96.98% of branches; mutants 28 of 30 and 20 of 20, survivors 14 and 32 as in release 1.0.
- Own checks: 16 of 16 passed (``build/signoff_all/lcal_eco1/summary.txt``), the fixed difference proof among them.

The difference proof of this run (``equivalence_release.log``) stopped its diagnosis early again, and the fixed check judged the comparison's counts, as intended.
The equivalence tool exited 1 after 6 s with differences at the data inputs of ``u_ctrl/delay_pending[2]`` and ``u_ctrl/delay_value[2]``.
Its diagnosis left 40,823 points undecided, while every one of the 75,345 compare points was compared and 2 differ, and the check passed.
The check's lines are in ``tools/logs/rel1_1_difference_proof.txt``.

4. CI at the release commit
---------------------------

=========================================  ========  =======================================
Run                                        Time      Load beside it
=========================================  ========  =======================================
``.ci/run``, clean clone of ``200a850``    2,827 s   REL1.1 (own checks, then sign-off)
``.ci/run``, clean clone of ``200a850``    2,868 s   none
``.ci/run``, clean clone of ``3e0db3a``    1,539 s   none
=========================================  ========  =======================================

All three gave 28 passed, 0 failed.
At ``200a850`` the steps ran one after another, and CI took 2,868 s alone, over the 30-minute aim; a sign-off run beside it changed little (2,827 s), since no step used more than four cores.
Commit ``3e0db3a`` runs the source checks (lock, model, vectors, lint, the sign-off function group, 723 s) beside the flow, and early sign-off (652 s) beside routing. Routing then took 717 s instead of 628 s, and CI took 1,539 s. Nothing was moved out of CI.

5. Not run
----------

- A whole ``make signoff`` of both configurations has not run at ``200a850``; release 1.0 rests on REL1, RC1 and RC2, release 1.1 on E1 and REL1.1.
