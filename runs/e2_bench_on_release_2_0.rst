E2: release 2.1's bench on release 2.0's RTL
============================================

The release 2.1 bench checks were written from the changed interface description.
They must fail on release 2.0's RTL, on mismatches and not on a file error or the watchdog.
``make eco-bench-release`` builds the patched bench, vectors and macro models with main's ``rtl/`` (release 2.0's) and passes only then; ``make eco-bench`` runs the same vectors on the patched RTL.
Both ran on the working copy of the release 2.1 commit (run E2).

1. Fourteen runs, then twelve
-----------------------------

The checks were first written as two runs of their own, ``early_freeze`` and ``freeze_reset``.
Sign-off's design check failed on them: ``bench/runs: 14 runs (at most 12)``.
Each was then appended to the run of its subject, after a full reset: the early freeze to ``freeze`` and the resets in mid-freeze to ``reset``.

- The host run keeps every event and expectation of release 2.0 at the same cycles: the lines before the appended part are equal to the old file's (106 lines of ``freeze``, 100 of ``reset``).
- The appended part starts at cycle 12,000 in both, a multiple of 4,000 clk_sym cycles (271 clk_ring periods), so it meets the ring at the phase it had as a run of its own. Shifted back by 12,000 cycles, its lines equal the standalone run's but for the start-up lines and, in ``freeze``, two table lines that follow the host's symbols.
- A model unit test renders both hosts with and without the part and fails if a line before the part differs; it failed once on a part whose reset started 200 cycles early.
- The runs grow from 10,109 to 17,787 cycles (``freeze``) and from 8,377 to 22,123 (``reset``); the 12 runs take 1.9 s together.

2. Result
---------

.. code-block:: text

   eco-bench-release: freeze failed: BENCH FAIL 2067 errors
       ERROR cycle 12071: eq_frz_ack expected 1, seen 0
   eco-bench-release: reset failed: BENCH FAIL 3236 errors
       ERROR cycle 3661: eq_frz_ack expected 1, seen 0
   eco-bench-release: PASS, the bench fails on release 2.0's RTL, in runs freeze reset

=================  =====================  =======================  =================================================
Run                Release 2.1 RTL        Release 2.0 RTL          First mismatches on release 2.0
=================  =====================  =======================  =================================================
``freeze``         pass                   2,067 errors             cycle 12,071 (``R+22`` of the part's reset): ``eq_frz_ack`` 0; CONTROL 0x0002 for 0x0022
``reset``          pass                   3,236 errors             cycle 3,661 (``R+22`` of the host's second reset): ``eq_frz_ack`` 0; in the part, cycle 13,486 after a write of bit 5; CONTROL 0x0002 for 0x0022 after the core-only reset
other 10 runs      pass                   pass                     -
=================  =====================  =======================  =================================================

- Patched RTL: 12 passed, 0 failed, 1.9 s of runs (``make eco-bench``). Model unit tests: 41 passed. ``make eco-vectors-check``: 12 files equal the patched model.
- Every mismatch on release 2.0 comes from the acknowledge in WAIT_SYNC or from CONTROL bit 5's readback. No run failed on a file error or the watchdog, and every read was answered.
- The error counts equal the sums of the two standalone runs' counts and the host's (2,067 = 0 + 2,067; 3,236 = 5 + 3,231).

3. What the release 2.1 parts check
-----------------------------------

- ``freeze``: a freeze taken by the freeze flop at ``R+18`` and acknowledged at ``R+22``; CONTROL reads 0x0022 and STATUS 0x0100 while frozen in WAIT_SYNC; CONTROL written 0x0003 while the acknowledge is high, which stays high; a sync pulse and a second pulse during the freeze, with FLUSH held; the acknowledge falls at ``G+1`` and SAMPLE starts 64 clk_qtr cycles after ``G`` (pinned by the load request that follows); CONTROL written 0x0023 reads back 0x0023.
- ``reset``: bit 5 at 0 from a configuration write, with no acknowledge in WAIT_SYNC and one at the edge after FLUSH entry; bit 5 set to 1 while frozen and unacknowledged (checked from 14.2 ns after ``N``); a freeze that rises and falls in WAIT_SYNC; a full reset during a freeze held through it (acknowledge low in reset, high at ``R+22``, CONTROL 0x0022 at the first access); the core's reset alone, an 8-cycle ``rst_n`` pulse between two clk_ring edges, during a freeze (first clk_qtr edge at ``R+21``, acknowledge at ``R+25``, CONTROL and STATUS at the first access that the node takes).

4. Not covered
--------------

- The core-only reset is driven in one divider phase (first clk_qtr edge at ``R+21``); the other three phases are covered by the model's unit test only.
- A write of bit 5 within the 3.4 ns around the freeze edge, and a ring write across a sync re-phase, are not driven (design review findings W5 and W6).
- The host parts write CONTROL with bit 5 at 0, as release 2.0's firmware does, so they run WAIT_SYNC with release 2.0's behaviour; only ``reset``'s second reset and the release 2.1 parts see bit 5 at 1.
- ``reset`` already fails on release 2.0 in its host part (cycle 3,661), so its appended part's failure there shows in the count and the later lines, not the first.
