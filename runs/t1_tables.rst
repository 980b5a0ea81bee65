T1: exception table, bench timing and ring words in reset
=========================================================

These runs mend three faults that release 1.0 handed off: the exception table, the bench timing that the vector generator kept a second copy of, and the interface description of the ring words during the core's reset.
All ran in one working copy on top of ``865f411``.

1. Exception table from the constraints as held
-----------------------------------------------

Cause: ``flow/write_slack_table.tcl`` scanned the text of both SDC files.
It guessed the qualifier column from keywords in each comment and never opened a file that the SDC sources.
An exception that the timer drops, or one that it holds from a sourced file, left the table wrong without a failure.

Fix: ``make slack_table`` now runs two short timer sessions (``flow/report_clock_pairs.tcl`` with ``PAIRS_HELD_MODE`` set to func and to shift) on the final layout with the clock tree marked built.
Each reads its mode's constraints and writes them back with ``write_sdc``.
The table script reads the exceptions from these copies, reads the source constraints and every file that they source, and matches each held exception to the command that gives it.
The timer merges false paths that differ in one object list (two ``set_false_path -hold -from`` ports became one exception), so a held exception may come from several commands, and one command may become several exceptions.
An exception held without a command, a command that the timer doesn't hold, or a command without its reason comment stops the script with exit 1.
The qualifier column is gone; the multicycle rule still asks for an ``enable:`` word in the comment.

Run: the release 1.0 layout (``final.odb``, ``final.def`` and ``final.gds`` copied from the release build into ``build/lcal``) with the RC2 sign-off parasitics.

.. code-block:: text

   make -o build/lcal/final.gds PAIRS_SPEF_DIR=/var/cache/rel11-build/signoff/rc2/parasitics slack_table
   flow: clock_pairs_slow took 20 s
   flow: held_constraints_func took 10 s
   flow: held_constraints_shift took 5 s
   slack table: func, 10 exceptions held by the timer and 10 source commands, each matched
   slack table: shift, 7 exceptions held by the timer and 7 source commands, each matched
   slack table: 17 exceptions in both modes, 0 multicycle paths

- Every slack figure of the pair table equals the committed ``doc/slack_table.rst`` (SS setup +17.3 ps and FF hold +8.7 ps at worst, clk_sym to clk_sym).
- The exception rows are the 17 of the committed table, with the timer's object order, and each names its source line.
- ``/opt/signoff/sdc.tcl``, which both modes source, holds no exception.
- ``doc/slack_table.rst`` was not committed from this run. Its layout lines would name a copied database and the checkout's commit, which did not build it. The file must be regenerated on the release layout, and its exception part will then change to the new columns.

Seen to fail, each with exit 1 and the output left unwritten:

====================================================================  ===============================================================================
Bad input                                                             Message
====================================================================  ===============================================================================
func SDC without the comment above the clk_ring hold false path       ``set_false_path at ... line 132 has no reason comment right above or after it``
shift SDC with a ``set_multicycle_path`` without ``enable:``          ``set_multicycle_path at ... line 99 has no enable: word in its comment``
func SDC sourcing a file with an uncommented false path (make)        ``set_false_path at .../extra_noreason.sdc line 3 has no reason comment ...``
false path to ``u_missing/D``, dropped by the timer (make)            ``set_false_path at constraints/lcal_func.sdc line 145 is not held by the timer``
false path inside ``if {!$::clock_tree_built}`` (make)                ``set_false_path at constraints/lcal_func.sdc line 147 is not held by the timer``
held copy with a sourced false path, read beside the plain func SDC   ``the timer holds set_false_path -hold from ports rst_n sync_pulse in func, ...``
====================================================================  ===============================================================================

The rows marked make ran ``make slack_table`` with ``constraints/lcal_func.sdc`` changed in the working copy and restored afterwards; the others ran the table script on copies.

2. Bench timing in one file
---------------------------

Cause: ``model/gen_vectors.py`` and ``model/lcal_model.py`` repeated the testbench's clocks and delays (clk_sym period, clk_ring period and first edge, pin drive delay, sync after release), ``tb/bench.mk`` and ``tb/lcal_tb.sv`` each held the clk_sym period, and the burst spacing of 45 cycles and the frame length of three clk_ring edges were worked out by hand from them.

Fix: ``tests/cases/bench_timing.cfg`` holds every such figure once, as NAME VALUE lines.
The testbench reads it at the start of each run (``+timing=FILE`` names another) and fails on a missing, unread or repeated name.
It also fails when ``+period_ns`` differs from the file's period, since the vectors are made for that period.
The generator reads it at import, sets the model's clock and pin figures from it, and derives the burst spacing and the frame length.
The file lies in ``tests/cases``, which sign-off copies as the testbench's data.

.. code-block:: text

   make model-test      Ran 26 tests ... OK
   make vectors-check   vectors-check: 12 files equal the model
   make bench           12 passed, 0 failed
   signoff run signoff/lcal.toml --only design,bench --out build/signoff/t1_bench
   PASS  design       14 of 14 items passed, 55 s
   PASS  bench        16 of 16 items passed, 80 s

One changed figure reaches both sides. ``RING_FIRST_EDGE_PS`` was set to 3400 in the file alone:

=====================================================  ==================================================================
Run                                                    Result
=====================================================  ==================================================================
``make vectors-check``                                 fails, ``reset.txt`` and ``reset_reply.txt`` differ from the model
``make bench`` on the committed vectors                11 of 12, ``reset`` fails on reply words (``expected 0x8002, seen 0x8000``)
``make bench BENCH_VECTORS=build/model/vectors``       12 of 12 on the vectors regenerated from the changed file
=====================================================  ==================================================================

The file was then restored, and ``make vectors-check`` gave 12 of 12 again.
Before the fix, a change in the testbench alone left the generator on the old figure.
The testbench and the generator were each seen to fail on a file without ``RING_GAP_WORDS`` (``the timing file ... has no RING_GAP_WORDS``, exit 1).
A first testbench reader, whose ``$sscanf`` count did not match Verilator's, failed all 12 runs on unread lines.

Left open: ``model/lcal_model.py`` still holds its own literals of the four clock and pin figures, which its unit tests use; the generator overrides them.

3. Ring words in the core's reset
---------------------------------

``doc/interface.rst`` section 6 now gives the ring words by span (core alone in reset, node in reset, node out but the core not yet seen), with the run that shows each statement or the run that would.
The statements come from ``rtl/lcal_ring.v``, ``rtl/lcal_ctrl.v`` and ``rtl/lcal_sync.v``.

A pulse that resets the core alone was tried outside the twelve runs: ``reset.txt`` with ``5866 RST 0`` and ``5874 RST 1`` added, so that rst_n is low from 1.3 to 6.7 ns after the clk_ring edge that takes the data word of the read of DELAY listed at cycle 5820.

.. code-block:: text

   ERROR ring cycle 402 (cycle 5951): reply data to 0x002 expected vld 1 0x0014, seen vld 1 0x0001

The core acknowledges the read in reset without reading, and the node sends the reply with the data of the last completed read (WINDOW, 1), its header at ``N+4``.
The specification (section 7.4) says that such a read is answered with 0.
The RTL was not changed; the interface description states what the RTL does.
