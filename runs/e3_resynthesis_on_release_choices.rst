E3: resynthesis of release 2.1 on release 2.0's operator choices
================================================================

Run E2 left sign-off's equivalence check of ``lcal_eco2`` with 345 of 17,262 registers undecided, all of them sums of the LMS engine's channels.
The ECO's netlist keeps release 2.0's mapping of the LMS engine, while a plain resynthesis of the patched RTL drew every product and sum anew.
Run E3 builds the resynthesis so that its operators take release 2.0's forms, and proves the ECO's layout against it again.
The runs below ran on the working copy of commits ``6f52fec`` and ``7adeeb6``, at 4 threads, on the ECO's layout of run E2 rebuilt by ``make eco`` (``build/eco2``).

1. The change
-------------

The synthesis tool can write the operator choices of a run and build a later run on them, where an operator is the same and leads to the same registers and ports.
``make eco-synth`` now takes two steps:

- Choices run: the release synthesis script runs unchanged on release 2.0's RTL and writes its choices. Its netlist must equal release 2.0's ``synth.v`` byte for byte, or the choices are not release 2.0's and the step fails.
- Like run: the same script on the patched RTL, built on those choices. ``files.synth`` of ``lcal_eco2`` is this netlist.

The wrapper is ``tools/synthesize_like.tcl``; the rules are in ``flow/eco.mk``.

.. code-block:: text

   eco-synth: release synthesis repeated byte for byte; choices in build/eco2/release_choices/choices.txt
   eco: synth_like took 16 s

- The like run builds 500 of 506 operators as release 2.0's run did, and counts 100,485 cells, 17,261 of them registers. The synthesis tool's lines are in ``tools/logs/e3_resynthesis_on_release_choices.txt``.

- The check of the choices run was seen to fail: with one cell of a copy of release 2.0's netlist changed from INVx1 to INVx2 and that copy given as the release build, the step stopped with ``eco-synth: the release synthesis did not repeat release 2.0's netlist``.
- Two like runs, one in a fresh build folder, gave the same netlist byte for byte.
- The synthesis report counts 100,443 cells for release 2.0 and 100,485 for the like run (42 more); the plain resynthesis of run E2 had 646 more.

2. Sign-off's equivalence check
-------------------------------

``signoff run signoff/lcal_eco2.toml --only equiv -j 4`` on the ECO's layout, 809 s:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 809 s
           error registers: 209 of 17262 registers' next states are undecided: u_lms.g_phase[0].g_bit[0].u_channel.sum[10], ...

=====================================  ========================  ==========================
Channel (``u_lms``)                    Undecided sum bits        Operator follows release
=====================================  ========================  ==========================
``g_phase[0].g_bit[0]``                35                        no
``g_phase[0].g_bit[1]``                35                        no
``g_phase[1].g_bit[0]``                35                        no
``g_phase[6].g_bit[1]``                35                        no
``g_phase[7].g_bit[0]``                35                        no
``g_phase[7].g_bit[1]``                34                        no
the other 10 channels                  0                         yes
=====================================  ========================  ==========================

- The undecided registers are the sums of exactly six channels, and six operators do not follow the choices.
- The choices that the like run writes differ from release 2.0's in six lines and nowhere else. In those six, the price of time reads 0.017194 against 0.017178 of every other operator of the clock, and the arrival times of some inputs read 372 ps against 456 ps. The operator's key covers these, so the like run takes the six sums as changed and builds them anew.
- The cause of the different price and arrival times inside the synthesis was not found. The channels' inputs are all registers of ``u_lms``, which the patch does not touch.

3. Further attempts
-------------------

============================================================  ======  =============================================
Attempt                                                       Time    Result
============================================================  ======  =============================================
Sign-off, ``--only equiv``, like run (section 2)              809 s   209 registers undecided
Sign-off, ``--only equiv``, like run, ``patience = 4``        2623 s  209 registers undecided, the same sums
Equivalence tool, ECO's netlist against the like run,         1500 s  88 points undecided (the report lists 18,
registers paired by name, stages of both syntheses as hints           ``g_phase[6].g_bit[1]`` sum bits 17 to 32);
                                                                      no point found different
Project's proof against the release 2.1 RTL, stages of both   1500 s  found no correspondence of registers
syntheses as hints
Project's proof against the release 2.1 RTL, release 2.0's    900 s   found no correspondence of registers
stages alone as hints
Equivalence tool, ECO's netlist against the word-level        1500 s  13,846 points undecided, macro inputs among
design as read (the synthesis tool's second reference for                 them
netlists whose arithmetic is built otherwise), registers
paired by name
============================================================  ======  =============================================

- The equivalence tool's proofs were run by hand in scratch folders, with the job files of ``tools/equivalence_release.tcl`` and ``tools/equivalence.sh`` changed only in the hints, budget and reference; they are not make targets. Their verdict lines are in ``tools/logs/e3_resynthesis_on_release_choices.txt``.
- ``patience = 4`` multiplies the check's time-outs; the search's conflict limit stays the same, and the same 209 sums stayed undecided.
- The same proof of release 2.0's netlist against release 2.0's RTL passes in 47 s (CI's equivalence step on commit ``6f52fec``); why the release 2.1 proof finds no correspondence was not found.
- The paired proof's listed points are sums of 5,000 to 5,900 gates over about 50 registers: two different adder trees of one multi-operand sum.

4. What failed or went unchecked
--------------------------------

- Sign-off's equivalence check of ``lcal_eco2`` is still open, with 209 registers undecided; ``signoff/pending`` lists it with this figure.
- The project's own proof of the ECO's netlist against the release 2.1 RTL stays undecided (``signoff/pending``, key ``eco_equivalence``).
