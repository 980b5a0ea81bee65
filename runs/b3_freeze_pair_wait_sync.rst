B3: freeze pair before the first sync pulse
===========================================

Release 2.1 acknowledged a freeze in WAIT_SYNC through the single freeze flop, as a single-cycle clk_qtr transfer.
Before the first sync pulse after a reset, the block's clk_qtr phase comes from its own reset release, and the equalizer's from an earlier pulse or from its own reset.
The two clk_qtr clocks can then be 0 to 3 clk_sym cycles apart, and no pin shows it.

- 3 cycles apart: the equalizer's edge lies 677.5 ps before the block's, and ``eq_frz_req`` may change from 677.5 ps before to 677.5 ps after the block's edge, where the freeze flop samples it.
- 1 cycle apart: ``eq_frz_ack`` may change up to 1,355 ps after the block's edge, while the equalizer's capture flop samples it 677.5 ps after that edge.

No constraint or crossing entry covered either transfer, and a zero-delay simulation cannot show them.

1. Fix
------

- In WAIT_SYNC the freeze flop takes ``eq_frz_req`` through the two-flop clk_qtr synchroniser ``u_ctrl.u_freeze_sync``; from the edge after FLUSH entry it takes the pin directly.
- FLUSH starts at ``E0+4``, the first common clk_qtr edge after the sync pulse (specification, sections 5.2 and 7.3), so the pin is sampled directly only on edges common with the equalizer's.
- Both stages are cleared by the clk_qtr reset, so a freeze released during a reset is not acknowledged after it.
- The interface description (section 5) and the integration notes state that the equalizer must synchronise ``eq_frz_ack`` until that edge.
- In WAIT_SYNC the acknowledge now changes at ``Q+3``, where ``Q`` is the clk_qtr edge at which the synchroniser's first stage takes the pin: two edges later than in release 2.1 (``R+30`` for a freeze held through reset, was ``R+22``).
- ``eq_upd_ack``'s flop still takes its pin directly: in WAIT_SYNC and FLUSH ``eq_upd_req`` is 0, and the flop's value reaches only logic that ``eq_upd_req`` masks.
- ``signoff/lcal.toml`` lists a synchroniser crossing from ``eq_frz_req`` into the first stage, and the direct path into the freeze flop as scheme ``other`` with its reason.
- ``flow/scan_stitch.tcl`` ends no chain on a first stage of the synchroniser wrapper: the stage's reset gate hid it from the test for a flop fed straight from a pin or flop.

2. Tests
--------

- Model unit tests ``test_synchroniser_latency``, ``test_direct_from_flush_entry``, ``test_release_in_reset`` and ``test_release_in_reset_unreset_is_seen`` (the last with a model mutant whose stages have no reset). All four failed on the model before the fix.
- Bench run ``freeze`` ends with a part after a full reset (from cycle 17,787): in WAIT_SYNC, with CONTROL bit 5 at its reset value, ``eq_frz_req`` is raised and released 0, 1, 2 and 3 clk_sym cycles before the clk_qtr edge that first samples it. The generator fails unless the model's acknowledge changes at the fourth clk_qtr edge from that one, at clk_sym edges 20,239 to 20,939, 100 cycles apart.

3. Results
----------

On the working copy of commit ``e07f203``:

=====================================================  ==========================================================
Check                                                  Result
=====================================================  ==========================================================
``make bench``                                         12 passed, 0 failed
Bench, release 2.1's ``lcal_ctrl.v``                   ``freeze`` fails (72 errors, 64 in the new part), ``reset`` fails (88)
``signoff run ... --only crossings`` on the layout     PASS, 13 of 13 items, 143 s; ``other/eq_frz_req`` listed with its reason, not verified
=====================================================  ==========================================================

The crossings line is from the layout of the same sources in ``build/lcal`` (routed DEF SHA-256 ``69e74f4ac8a1...``).
With release 2.1's ``lcal_ctrl.v`` the new part fails on every acknowledge edge, two clk_qtr edges early:

.. code-block:: text

   ERROR cycle 20231: eq_frz_ack expected 0, seen 1

The other 8 errors of ``freeze`` lie in its early-freeze part, whose acknowledge moved from ``R+22`` to ``R+30``.

4. Not covered
--------------

- The synchroniser's settling is not simulated: the bench runs at zero delay, and sign-off's crossings check judges the structure only.
- The freeze flop's direct path passes the gates of its select, which hold it off in WAIT_SYNC; no check looks for a glitch there, and the crossing entry rests on its reason.
- No bench run releases a freeze late inside a reset, or first shows the pin at ``E0+4``; a vector file outside the repository did both on this RTL and passed, and failed with the synchroniser's reset removed.
