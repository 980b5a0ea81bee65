E4: why six LMS sums do not follow release 2.0's choices
========================================================

Run E3 left six of the LMS engine's 16 channel sums built anew by the resynthesis of the patched RTL, and sign-off's equivalence check of ``lcal_eco2`` undecided on their 209 registers.
The cause inside the synthesis was not found then.
Run E4 repeats the release synthesis and the like run with the synthesis estimate, the operator choices and three timing paths written beside them.

1. What ran
-----------

- ``tools/report_lms_operator_times.tcl`` by hand in a scratch folder, on the working copy of commit ``7f9a404``, 4 threads: mode ``release`` on release 2.0's RTL, mode ``like`` on release 2.1's RTL with the release run's choices.
- Both netlists equal release 2.0's ``synth.v`` and the ECO's ``synth.v`` byte for byte, and the release run's choices equal those of ``make eco-synth``, so the reports describe the builds that sign-off compares.
- The lines are in ``tools/logs/e4_lms_operator_times.txt``.

2. Finding
----------

The estimate lists the 16 ten-row sums (``sum`` of ``lcal_lms_channel``, 45 bits) with the time at which their inputs arrive.
It names no channel; its rows are read here in channel order (row 1 as ``g_phase[0].g_bit[0]``, row 16 as ``g_phase[7].g_bit[1]``), which puts the six moved rows at exactly the six undecided channels:

=============================  ======================  ======================  ====================
Channels (``g_phase.g_bit``)   Release run (ps)        Like run (ps)           Follows the choices
=============================  ======================  ======================  ====================
0.0, 0.1, 1.0                  713.581 to 730.885      691.605 to 692.303      no
1.1 to 3.1                     735.714                 735.714 to 737.460      yes
4.0 to 5.1                     735.714 to 738.159      728.790                 yes
6.0                            737.460                 737.460                 yes
6.1, 7.0, 7.1                  713.581 to 730.885      683.953                 no
=============================  ======================  ======================  ====================

- The six channels whose inputs arrive 21 to 47 ps earlier in the like run are exactly the six whose sums do not follow release 2.0's choices, and exactly the six of the 209 undecided registers.
- The inputs of a sum are the rows that the flip-probability table and the radix-4 recoding form from the channel's ``magnitude`` register.
- That logic is mapped anew in every channel. The paths to ``sum[20]`` start at another bit of ``magnitude`` in all three channels traced, and take other cells before the first adder cell:

=========  =============================================  =============================================
Channel    Release run                                    Like run
=========  =============================================  =============================================
0.0        ``magnitude[0]``, 9 cells, 1,796.3 ps          ``magnitude[1]``, 10 cells, 1,776.6 ps
2.0        ``magnitude[0]``, 15 cells, 1,828.0 ps         ``magnitude[3]``, 7 cells, 1,876.6 ps
6.1        ``magnitude[3]``, 11 cells, 1,894.4 ps         ``magnitude[1]``, 15 cells, 1,759.1 ps
=========  =============================================  =============================================

- Channel 2.0's sum follows the choices although its table logic differs, and so do channels 4.0 to 5.1, whose input time moved by 7 to 9 ps. The six that do not follow moved by 21 to 47 ps; where the synthesis draws the line was not found.
- The patch changes only ``lcal_ctrl``, whose logic does not reach the LMS channels. The synthesis tool's documentation states that its cells depend on the order in which the flat design's gates are met, and that a change of the text draws cells anew; that is taken as the cause, since nothing else differs between the two runs.

3. Consequence
--------------

- The synthesis gives no control over the mapping of plain logic between builds, and the choices file holds operators only.
- A resynthesis of the patched RTL on release 2.0's choices therefore cannot be made to build these six sums as release 2.0 did by a documented setting.
- Sign-off's equivalence check stays open at 209 registers (``signoff/pending``, with this cause).
- No setting of the design or the flow was changed by this run.

4. Not done
-----------

- Editing the choices file by hand, to give the six operators release 2.0's forms under the new times, was not tried: its format is not documented.
