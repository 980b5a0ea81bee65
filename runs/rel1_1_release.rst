REL1.1: release 1.1 sign-off
============================

Release 1.1 is the DELAY reset ECO of ``runs/e1_eco_delay_reset.rst``.
It is to be signed off by ``make signoff SIGNOFF_NAMES=lcal_eco1 SIGNOFF_ARGS=--release`` in the clone of run E1, brought to the release commit by ``git pull``.
Between E1's commit ``82b5bec`` and ``2a09bc4`` only the difference proof's script, the tools notes, the README and the run records changed; the layout inputs (RTL, constraints, flow and ECO scripts, settings) are the same, and the build folder's stages rerun only where the content of their inputs changed.

1. E1's own check that failed
-----------------------------

In E1 (and once in CI at ``1a3671b``), the difference proof against release 1.0 failed with "the tool cut its list of differences short".
eqcheck had compared all 75,345 compare points and found the same two differences, but its search for suspect cells, which follows the comparison, left 40,823 points undecided and flagged its list as cut.
The same job, run again by hand in the CI clone, decided every point. The fixed check, run in E1's clone after ``git pull`` to ``2a09bc4`` (``make eco-equivalence-release``), passed.
Commit ``f98417b`` makes the check judge the comparison's counts (every compare point compared, every difference listed, exactly the two named registers) and print a note when the diagnosis stops early.
CI at ``2a09bc4`` (clean clone, empty home) then passed 28 of 28 steps in 2,740 s, with two sign-off runs on the machine beside it; its six ECO steps took 376 s.

2. Release 1.0 record
---------------------

Run RC1 checked that the rebuilt release 1.0 layout still meets its record: ``signoff run signoff/lcal.toml --only size,placement,parasitics,slack,routing,power,bench,constrained,record -j 4`` on the working copy's ``make final`` (commit ``82b5bec``).

- SIGNOFF PARTIAL, as an ``--only`` run is: 9 checks run, 9 passed; ``record`` 14 of 14 items passed.
- The own checks of the rebuilt release 1.0 layout printed the same figures as run REL1 (setup +15.9 ps at SS and hold +10.0 ps at FF in the flow's timing, clk_sym insertion 318.7 ps at SS and 210.0 ps at FF, SLVT 12.80%).

3. REL1.1
---------

Not run yet. E1's sign-off took 5,942 s with other runs beside it, which left no time for the ``--release`` run in this session.
The tag ``v1.1`` is not set, since no ``--release`` run has passed.
