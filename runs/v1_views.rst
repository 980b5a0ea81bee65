V1: hand-off timing views of the release 1.0 layout
===================================================

Run V1 rebuilt the hand-off views of release 1.0 and timed its Liberty models against sign-off.
The layout is release 1.0's routed database, the same DEF as in run RC2 (SHA-256 ``b5b4967b...``).
The sign-off figures come from run RC2 (``--out build/signoff/rc2``, the ``slack`` lines of ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``).

1. What was run
---------------

- ``make views FLOW_BUILD=build/lcal -o build/lcal/final.gds`` with release 1.0's ``final.odb``, ``final.def`` and ``final.gds`` copied into ``build/lcal``. The ``-o`` keeps make from rebuilding the layout, whose stage stamps were not copied. It took 149 s.
- ``make liberty-test FLOW_BUILD=build/lcal -o build/lcal/final.gds LIBERTY_TEST_SIGNOFF=<RC2 folder>`` on the new views (38 s), on models written with the derate left out of the model SDC, and on release 1.0's own models (``LIBERTY_TEST_VIEWS``).
- No sign-off was run. The shift mode and the typical corner were not tested.

2. Cause of the derate fault
----------------------------

The model writer takes the SDC's ``set_timing_derate`` into the checks only.
Two models of the slow corner written from the same database and SPEF, with and without the derate lines, differ in every setup, hold, pulse-width and period check (slc_soft[77] setup check -112.16 against -128.43 ps at the smallest slews) and are equal in every arc and clock tree path (llr_out[293] late rise 396.19 ps in both).
Derates set on instances, on library cells, or apart for clock and data paths gave the same file.

A derate of the ``lcal`` cell at the chip level would be exact for the arcs, whose paths all scale by 5%, but not for the checks.
A check holds the block's late data path and its early clock path, so no one factor on it gives sign-off's figure, and the miss is about 5% of the clock insertion.
The models therefore carry the derate on both.
``flow/write_views.tcl`` reads the design-wide factors back from the timer, refuses any derate that differs between cells and wires or that touches a path to an output through a macro, and scales each arc's early table by 0.95 and its late table by 1.05, and the clock tree paths alike.
Each corner's model has 3,604 such tables (899 arcs, two clock pins).

3. One SPEF
-----------

The three corner SPEF files of release 1.0 were the same extraction.
The views now hold one ``lcal.spef``, written once, which every model reads.
The extraction with the kit's via resistances set first gave the same file byte for byte, so the SPEF does not depend on the corner either way.

4. Liberty test
---------------

Each group's figure is its worst slack, setup at SS and hold at FF, with the budgets of ``constraints/lcal_func.sdc`` counted from sign-off's reference registers.
Sign-off gives no ``eq_in`` setup figure (0 of 2 ports) and 13 of 17 ``ring_in`` ports, since it keeps only the worst path of each end.
For these two the flow's own timing of the routed block with ``lcal.spef`` stands in.
The columns give the reference, then the wrapper's figure with the new models, with models written with the derate left out of the model SDC, and with release 1.0's models.

==========  =====  ========  =========  =========  =========  =========
Group       Check  Ref.      Ref. ps    New ps     No der.    Rel. 1.0
==========  =====  ========  =========  =========  =========  =========
slc_soft    setup  sign-off  17.02      16.69      34.37      16.69
dec_flip    setup  sign-off  463.46     450.70     471.54     450.70
sync_pulse  setup  sign-off  98.54      97.89      116.52     97.89
eq_in       setup  flow      1038.51    1038.84    1058.38    1038.84
ring_in     setup  flow      5117.27    5117.27    5145.92    5117.27
llr_out     setup  sign-off  62.85      60.37      81.22      81.22
eq_out      setup  sign-off  1051.72    1043.63    1068.37    1068.37
ring_out    setup  sign-off  5428.57    5419.83    5437.75    5437.75
slc_soft    hold   sign-off  8.43       10.08      21.09      10.08
dec_flip    hold   sign-off  27.52      20.99      32.39      20.99
sync_pulse  hold   sign-off  29.59      29.81      41.39      29.81
eq_in       hold   sign-off  35.80      29.97      41.77      29.97
ring_in     hold   sign-off  14.49      14.66      18.68      14.66
llr_out     hold   sign-off  39.50      40.02      51.14      51.14
eq_out      hold   sign-off  83.21      86.15      99.63      99.63
ring_out    hold   sign-off  47.14      47.79      53.47      53.47
within      2 ps                        9          0          7
==========  =====  ========  =========  =========  =========  =========

The failing run on the models without the derate ended with these lines:

.. code-block:: text

   slc_soft   setup signoff         17.02        34.37      17.35  FAIL (slow, slc_soft[46])
   llr_out    hold  signoff         39.50        51.14      11.64  FAIL (fast, llr_out[107])
   liberty-test: 0 passed, 16 failed
   LIBERTY-TEST FAIL: 16 of 16 group figures differ from the reference by more than 2.0 ps

The release 1.0 models pass every input group that the new ones pass and fail every output group by 6 to 18 ps, since their arcs had no derate.

5. What still fails
-------------------

The test fails on the new views: 9 passed, 7 failed.
The new models follow the flow's own flat timing of the block. In a first run of the test, with the flow's own reference registers and its own rule for output budgets, every port's slack in the wrapper was within 0.6 ps of the flow's flat timing (0.58 ps at SS, 0.41 ps at FF).
The seven misses lie between the flow's timing and sign-off's, not in the models.

- ``dec_flip`` setup (-12.8 ps) and hold (-6.5 ps), ``eq_in`` hold (-5.8 ps) and ``eq_out`` (-8.1 and +2.9 ps) are the ports of the divided clocks. The flow's flat timing of ``dec_flip[238]`` gives the same 450.6 ps with sign-off's SPEF as with ``lcal.spef``, so the difference lies in the timers' treatment of clk_half and clk_qtr and was not found.
- ``ring_out`` setup (-8.7 ps) and ``llr_out`` setup (-2.5 ps): the flow's timing of the block moves by +8.4 and +8.3 ps at these groups when it reads sign-off's SPEF instead of ``lcal.spef``, so the hand-off SPEF and sign-off's extraction differ there.
- The flow's timer counts an output's budget from the reference's early arrival plus the reconvergence credit in setup, where sign-off counts it from the late arrival without credit. The wrapper follows sign-off. The flow's own output slacks are therefore up to 30 ps below sign-off's, and no output group can fall back on them.
