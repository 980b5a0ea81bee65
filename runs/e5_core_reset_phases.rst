E5: core-only reset in each divider phase
=========================================

Run E2 left one gap in the release 2.1 bench: the core's reset alone, in a freeze, was driven in one divider phase of four (first clk_qtr edge out of reset at ``R+21``).
A pulse shorter than 16 clk_sym cycles keeps the divider phase, so the first clk_qtr edge out of reset lies at ``R+18`` to ``R+21`` (interface description, section 6), and only the model's unit test covered the other three.
Run E5 drives all four in the bench.

1. The change
-------------

- The vector generator of the patched model repeats the last part of ``reset`` four times: a sync pulse, a freeze in SAMPLE with CONTROL bit 5 written 0, an 8-cycle ``rst_n`` pulse between two clk_ring edges, CONTROL and STATUS read at the first header that the node takes, and the freeze's release.
- The first pulse starts where it did before, so the lines of ``reset`` up to cycle 22,123 are unchanged.
- Each later pulse starts at the first cycle from which the ring allows it and its release gives a first clk_qtr edge that no earlier pulse gave.
- The four pulses give the first clk_qtr edge at ``R+21``, ``R+18``, ``R+20`` and ``R+19``, each with the acknowledge one clk_qtr edge later.
- ``reset`` grows from 22,123 to 35,348 cycles. The change is in ``eco/freeze_ack.patch`` (model and vectors); the RTL and release 2.0's files are unchanged.

2. Results
----------

All on the working copy of commit ``da38b10`` with the changed patch, 4 threads.

==========================================  ================================================
Check                                       Result
==========================================  ================================================
``make eco-vectors-check``                  12 files equal the patched model
``make eco-model-test``                     41 tests pass
``make eco-bench`` (patched RTL)            12 passed, 0 failed, 2.1 s of runs
``make eco-bench-release`` (release 2.0)    PASS: ``freeze`` fails with 2,067 errors, ``reset`` with 6,998 (3,236 before)
Sign-off ``lcal_eco2``, bench               16 of 16 items, 73 s
Sign-off ``lcal_eco2``, coverage            lines 98.48% (583 of 592), branches 96.981% (257 of 265), as in REL2.1
Sign-off ``lcal_eco2``, mutants             28 of 30 caught (2 proved equivalent), control 20 of 20, as in REL2.1
Sign-off ``lcal_eco2``, gatesim             24 of 24 items: the 12 runs on the resynthesised and the routed netlist, from three random start states and all ones, 739 s
==========================================  ================================================

The sign-off lines are from ``signoff run signoff/lcal_eco2.toml --only bench,coverage,mutants -j 4`` and ``--only gatesim -j 2``, each with a folder of its own, on the ECO's layout of the working copy's build (the same ECO DEF as run REL2.1).

On release 2.0's RTL the new pulses fail at their first accesses, where CONTROL bit 5 reads 0 and STATUS shows no acknowledge:

.. code-block:: text

   ERROR ring cycle 1709 (cycle 25242): reply data to 0x000 expected vld 1 0x0022, seen vld 1 0x0002
   ERROR ring cycle 1750 (cycle 25848): reply data to 0x003 expected vld 1 0x0100, seen vld 1 0x0000

3. Not covered
--------------

- A write of bit 5 within the 3.4 ns around the freeze edge, and a ring write across a sync re-phase, are still not driven (design review findings W5 and W6).
- No mutant of the RTL was found that fails in one divider phase alone; the new pulses are shown to fail on release 2.0's RTL only.
