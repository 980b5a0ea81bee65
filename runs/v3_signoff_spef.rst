V3: Liberty views over sign-off's SPEF
======================================

Run V3 changed the source of the hand-off SPEF and wrote the models again.
The layout is a rebuild of commit ``2ae3aac``'s flow (``make final FLOW_THREADS=8``, DEF SHA-256 ``62a39f5d08f4...``), the layout of run REL2.0B.
The reference is a sign-off run of the same layout, ``signoff run signoff/lcal.toml --only slack,power,routing --record -j 6``, whose slack figures equal REL2.0B's to the femtosecond (setup +16.223 ps, hold +9.054 ps).

1. Cause
--------

Run V2 found that the layout tool's extraction gives 7.85% more capacitance in total and 1.78% less resistance than sign-off's on this layout, and that no setting of the layout tool removes the difference.
The models were written over that extraction, so they read port paths with weak drivers slower than sign-off does: ``ring_out`` setup by 12.06 ps and ``sync_pulse`` setup by 2.71 ps in REL2.0B.
V2's study with models written over sign-off's SPEF put every group within 0.29 ps.

2. Fix
------

- The hand-off SPEF is sign-off's own extraction of the routed layout, the one that signs the block's timing.
- ``make views`` runs ``signoff run signoff/lcal.toml -D build=$(FLOW_BUILD) --only parasitics -j 4`` in ``$(FLOW_BUILD)/extraction``, a folder of its own, and copies its SS file to ``lcal.spef``.
- The rule stops if the TT or FF file differs from the SS file, since one SPEF must then not serve every corner. The three files were equal (204,815,132 bytes each).
- The models are written over ``lcal.spef`` as before, one corner and one mode a session.
- ``flow/write_views.tcl`` no longer extracts; its ``parasitics`` kind leaves.

3. What was run
---------------

- ``signoff run signoff/lcal.toml --only parasitics -j 4`` in a scratch folder: PASS, 3 of 3 items, 642 s (beside the record run).
- ``make views``: the parasitics stage took 740 s, each model 12 to 15 s.
- ``make liberty-test LIBERTY_TEST_SIGNOFF=<the record run>``: 26 s.
- The same test on slow and fast func models written from the model SDC with its six ``set_timing_derate`` lines taken out (``LIBERTY_TEST_VIEWS``), to see it fail on a bad input.
- The shift models and the typical corner are written but not tested.

4. Before and after
-------------------

Figures are the wrapper's slack less sign-off's, in ps (the flow's timing stands in for ``eq_in`` and ``ring_in`` setup, where sign-off lists only the worst path of each end).
REL2.0B's models were written over the layout tool's extraction, V3's over sign-off's.

==========  =====  =================  ================  ====================
Group       Check  REL2.0B            V3                V3, no derate
==========  =====  =================  ================  ====================
slc_soft    setup  -0.14              -0.14             +18.35 FAIL
dec_flip    setup  -0.79              -0.09             +24.74 FAIL
sync_pulse  setup  -2.71 FAIL         -0.11             +19.88 FAIL
eq_in       setup  -0.87              +0.08             +19.23 FAIL
ring_in     setup  +0.14              +0.01             +26.61 FAIL
llr_out     setup  -1.45              -0.15             +21.28 FAIL
eq_out      setup  +0.54              +0.14             +24.35 FAIL
ring_out    setup  -12.06 FAIL        -0.36             +19.68 FAIL
slc_soft    hold   +0.57              -0.04             +12.26 FAIL
dec_flip    hold   +0.23              +0.04             +13.23 FAIL
sync_pulse  hold   +1.69              -0.05             +12.72 FAIL
eq_in       hold   +0.87              +0.13             +12.56 FAIL
ring_in     hold   +0.13              -0.02             +4.60 FAIL
llr_out     hold   -0.75              -0.09             +11.52 FAIL
eq_out      hold   -0.47              -0.18             +13.33 FAIL
ring_out    hold   +1.81              +0.17             +7.29 FAIL
within      2 ps   14                 16                0
==========  =====  =================  ================  ====================

The run on the new views ended with these lines:

.. code-block:: text

   ring_out   setup signoff       5393.86      5393.50      -0.36  ok (slow, ring_o_dat[9])
   liberty-test: 16 passed, 0 failed
   LIBERTY-TEST PASS: 16 group figures within 2.0 ps

The run on the models without the derate ended with these lines:

.. code-block:: text

   ring_out   hold  signoff         64.54        71.83       7.29  FAIL (fast, ring_o_dat[12])
   liberty-test: 0 passed, 16 failed
   LIBERTY-TEST FAIL: 16 of 16 group figures differ from the reference by more than 2.0 ps

5. What is left
---------------

- ``signoff/pending`` loses its ``liberty_test`` row and is empty.
- ``make views`` now needs sign-off's parasitics run, about 11 minutes at 4 jobs beside other work.
- The test compares the func models only; the shift models and the typical corner have no test.
