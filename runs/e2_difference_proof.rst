E2: difference proof of release 2.1 against release 2.0
=======================================================

The ECO's routed netlist (``build/eco2/tests/netlist/placed_func.v``) is proved against release 2.0's routed netlist with every register paired by name, scan enable held at 0.
The proof must fail at exactly the next state of the registers that the change touches and nowhere else.
Command: ``make eco-equivalence-release`` on the working copy of the release 2.1 commit (run E2, ``runs/e2_freeze_ack_eco.rst``); the equivalence tool's lines are in ``tools/logs/e2_difference_proof.txt``.

1. Result
---------

The check passed: the tool exited 1 (not equivalent) after 4 s with three differences, all compare points compared.

=====================================  ================================================================
Point                                  Register
=====================================  ================================================================
``spare_010_flop_0:data``              CONTROL bit 5 (``u_ctrl/ack_before_sync`` of the RTL), a spare flop whose input was tied low in release 2.0
``u_ctrl/eq_frz_ack$_SDFF_PP0_:data``  the freeze acknowledge
``u_ctrl/ring_rsp_data[5]$_DFFE_PP_``  reply data bit 5
=====================================  ================================================================

- Every output and every other register's next state agree, including ``freeze_in``, ``eq_upd_req``, CONTROL's other fields and reply data bits 0 to 4 and 6 to 15.
- The acknowledge differs in a state with the freeze flop at 0 in the tool's encoding of its outputs, with ``eq_upd_req`` and the reset flop at their hold-off values, as the change's extra term ``!hold_off & (bit | ack)`` predicts.
- Reply data bit 5 differs only with all ten command address bits at CONTROL's address and ``read_valid`` set.

2. Seen to fail
---------------

- The same check with ``u_ctrl/ring_rsp_data[5]`` left out of the expected list exits 1: ``FAIL, the differing points are not exactly the changed registers``.

3. What it does not show
------------------------

- It shows where the ECO differs, not that it is right. The ECO's netlist is proved equal to the resynthesised release 2.1 RTL by sign-off's ``equiv`` and ``rtl`` checks (design review finding W9).
