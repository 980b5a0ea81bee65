V2: Liberty view test on the release 2.0 candidate
==================================================

Run V2 looked for the cause of each of the six port-group figures by which the Liberty view test of run REL2.0 missed sign-off.
The layout is REL2.0's routed database (commit ``1cc5c27``, DEF SHA-256 ``cfeea395...``), copied into ``build/lcal``.
The reference is REL2.0's own sign-off run, the ``slack`` and ``reference`` lines of its ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``.

1. What was run
---------------

- ``make views FLOW_BUILD=build/lcal -o build/lcal/final.gds`` (134 s). The models are byte for byte those of REL2.0.
- ``make liberty-test FLOW_BUILD=build/lcal -o build/lcal/final.gds LIBERTY_TEST_SIGNOFF=<REL2.0 sign-off folder>`` before and after the fix (34 s each).
- The same test with the slow model replaced by the typical one (``LIBERTY_TEST_VIEWS``), to see it fail on a bad input: 9 of 16 groups failed, every setup group among them (``slc_soft`` -13.86 ps, ``llr_out`` +109.03 ps).
- Flat timing of single ports by the layout tool, with ``lcal.spef`` and with sign-off's SPEF, to compare with sign-off port by port.
- Extractions by the layout tool with the settings of section 3, compared net by net with sign-off's SPEF.
- A study of the test with models written from sign-off's SPEF, in a folder outside the hand-off, to find what the extraction alone accounts for.
- No sign-off was run. The shift mode and the typical corner were not tested.

2. Divided-clock inputs
-----------------------

The misses of ``dec_flip`` setup (-14.82 ps), ``dec_flip`` hold (-7.30 ps) and ``eq_in`` hold (-6.26 ps) are the pessimism of the divided clocks' source path, from the clk_sym pin to the divider's clock gate output.
The reference register and the capture register of such an input share that path, and sign-off's timer credits it, while the layout tool's timer does not.
The credit is the late less the early arrival at the clock gate output, which sign-off's figures match within 0.08 ps:

==========  ======  ==========================  ===================  ==================
Port        Check   Sign-off less flow, ps      Source path, ps      Corner
==========  ======  ==========================  ===================  ==================
dec_flip    setup   +13.39 (``dec_flip[164]``)  13.37 (clk_half)     SS, sign-off SPEF
dec_flip    hold    +6.84 (``dec_flip[95]``)    6.92 (clk_half)      FF, sign-off SPEF
eq_upd_ack  hold    +6.90                       6.91 (clk_qtr)       FF, sign-off SPEF
==========  ======  ==========================  ===================  ==================

The flow's figures above count from sign-off's reference registers.
Sign-off's path reports show no such credit for clk_sym inputs (``slc_soft[263]`` hold, reconvergence pessimism 0.0000), and the ``eq_out`` outputs on clk_qtr agree within 1.88 ps without it.

The test counted every budget from the reference's late arrival in setup and early arrival in hold with no credit, which was wrong for these inputs.
``tests/time_block_ports.tcl`` now takes the credit of each generated clock from its source pin (13.378 ps clk_half and 13.313 ps clk_qtr at SS, 6.928 and 6.908 ps at FF with ``lcal.spef``).
An input on that clock counts its budget from the late arrival less the credit in setup and from the early arrival plus the credit in hold, and the block's own figure that stands in for ``eq_in`` setup takes the credit too.

3. Extraction
-------------

The misses of ``sync_pulse`` setup (-4.75 ps) and hold (+2.84 ps) and of ``ring_out`` setup (-11.70 ps) lie in the hand-off SPEF.
The flow's timing of ``sync_pulse`` with sign-off's SPEF and sign-off's reference register gives 105.62 ps at SS against sign-off's 105.71 ps, and 21.00 ps at FF against 21.00 ps.
With models written from sign-off's SPEF, every group of the test is within 0.29 ps (``ring_out`` setup -0.29 ps, ``sync_pulse`` setup -0.10 ps and hold +0.16 ps).

Both SPEF files hold the same 133,916 nets.
Against sign-off's, the layout tool's extraction gives 7.85% more capacitance in total (median 12.2% a net) and 1.78% less resistance.
``ring_o_dat[9]`` is driven by a flop and INVx1 cells whose slews reach 131 ps, so 6 to 9% more load on its three largest nets costs 9.9 ps of data arrival and 11.1 ps of slack in the flow's timing.

Each setting of sign-off's extraction was tried in the layout tool with the kit's rules file and model 0:

==========================================================  =====================  ==================
Setting                                                     Total C, ratio         Total R, ratio
==========================================================  =====================  ==================
routed database, as the flow does                           1.0785                 0.9822
via resistances V1 to V9 set first                          1.0785 (same file)     0.9822
DEF read with the kit's LEFs, via resistances set first     1.0785                 0.9822
DEF read with the kit's LEFs, no via resistances            1.0785                 1.2955
coupling threshold 0.1 fF and 50 ohm merge limit            1.0785                 0.9822
coupling reach 10 tracks and context depth 5                1.0785                 0.9822
exact pricing of every net                                  1.0785                 0.9822
older extraction engine versions                            1.0694                 0.9891
==========================================================  =====================  ==================

The routed database already holds the via resistances of V1 to V8, and signal nets use no V9.
Only the context depth moves the capacitance (0.8855 at depth 0, 0.9477 at depth 1 with a reach of one track). The layout tool gives the same file at sign-off's default depth of 5 and reach of 10 tracks as without them, so a smaller depth would fit this one layout rather than set the extraction up as sign-off's.
The hand-off SPEF therefore stays the layout tool's own extraction, and sign-off's files are not used in the views.

4. Before and after
-------------------

Figures are the wrapper's slack less sign-off's (the flow's stand-in for ``eq_in`` and ``ring_in`` setup), in ps.

==========  =====  ============  ============  ==========================
Group       Check  REL2.0        V2            With sign-off's SPEF (study)
==========  =====  ============  ============  ==========================
slc_soft    setup  -1.00         -1.00         +0.15
dec_flip    setup  -14.82 FAIL   -1.44         +0.06
sync_pulse  setup  -4.75 FAIL    -4.75 FAIL    -0.10
eq_in       setup  -0.55         -0.55         -0.11
ring_in     setup  +0.06         +0.06         +0.03
llr_out     setup  -1.06         -1.06         -0.14
eq_out      setup  -1.88         -1.88         +0.07
ring_out    setup  -11.70 FAIL   -11.70 FAIL   -0.29
slc_soft    hold   +0.94         +0.94         -0.02
dec_flip    hold   -7.30 FAIL    -0.37         +0.07
sync_pulse  hold   +2.84 FAIL    +2.84 FAIL    +0.16
eq_in       hold   -6.26 FAIL    +0.65         +0.06
ring_in     hold   +0.63         +0.63         -0.20
llr_out     hold   -1.75         -1.75         -0.11
eq_out      hold   +1.25         +1.25         -0.19
ring_out    hold   +1.42         +1.42         +0.18
within      2 ps   10            13            16
==========  =====  ============  ============  ==========================

The run after the fix ended with these lines:

.. code-block:: text

   sync_pulse setup signoff        105.71       100.96      -4.75  FAIL (slow, sync_pulse)
   ring_out   setup signoff       5392.24      5380.53     -11.70  FAIL (slow, ring_o_dat[9])
   sync_pulse hold  signoff         21.00        23.83       2.84  FAIL (fast, sync_pulse)
   liberty-test: 13 passed, 3 failed
   LIBERTY-TEST FAIL: 3 of 16 group figures differ from the reference by more than 2.0 ps

5. What still fails
-------------------

- ``sync_pulse`` setup and hold and ``ring_out`` setup, by the extraction of section 3. The layout tool has no setting that gives sign-off's extraction on this layout, and the test keeps sign-off's figures and its 2 ps limit, so these three stay in ``signoff/pending``.
- The ``eq_in`` and ``ring_in`` setup figures still rest on the flow's own timing, since sign-off lists only the worst path of each end.
