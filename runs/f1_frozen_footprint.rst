F1: sign-off's frozen check on release 1.0's footprint
======================================================

Run F1 tries sign-off 1.6d's frozen check as the proof that release 2.0 keeps release 1.0's footprint (die, core, pins, pin order).
Under an earlier version of the command the check stopped on a start DEF of die, rows and pins only (run X2, ``x1_spare_cells.rst``).
The layout judged is the release 2.0 candidate of run REL2.0 (commit ``1cc5c27``), read from REL2.0's build folder.
The check still stops before it compares anything, so the project's own footprint check stays the proof.

1. Configuration tried
----------------------

- Each run used a scratch copy of ``signoff/lcal.toml`` in the build folder, not the committed file.
- ``[vars] build`` pointed at REL2.0's build folder, so ``[files]`` read REL2.0's ``final.def``, ``final.gds`` and ``synth.v``.
- The only other change was this table:

::

   [frozen]
   start = "tests/cases/release_1_0_footprint.def"
   keep = ["ports", "pins", "pin_order", "outline"]

- The frozen section of the logic help lists these four as the kinds for ports, pin shapes, pin edge and order, and die and core.
- The second run left ``ports`` out (``keep = ["pins", "pin_order", "outline"]``). That run tests whether the start netlist is needed only for ports.
- The third run named the moved-pin copy of section 3 as ``start``, with the four kinds of the first run.
- ``signoff validate`` accepted all three files.

2. Runs and results
-------------------

Commands, from the repository's root, in the order of the table:

::

   signoff run build/f1/lcal.toml --only frozen -j 4 --out build/f1/frozen_real -v
   signoff run build/f1b/lcal.toml --only frozen -j 4 --out build/f1b/frozen_real -v
   signoff run build/f1/moved/lcal.toml --only frozen -j 4 --out build/f1/frozen_moved -v

.. list-table::
   :header-rows: 1

   * - Start
     - keep
     - Result
     - Time
   * - release 1.0 footprint
     - ports, pins, pin_order, outline
     - error, 0 of 1 items
     - 101 s
   * - release 1.0 footprint
     - pins, pin_order, outline
     - error, 0 of 1 items
     - 102 s
   * - footprint, ``llr_out[0]`` moved one M4 track
     - ports, pins, pin_order, outline
     - error, 0 of 1 items
     - 105 s

Report lines of the first run. The other two print the same apart from the out folder and the time:

::

   signoff 1.6d: lcal (block, asap7); logs in .../f1/frozen_real
   ERROR frozen       0 of 1 items passed, 101 s
           error run: .../f1/frozen_real/frozen/start.v holds no cell in lcal
   SIGNOFF FAIL lcal (not signed off): 0 passed; failed: frozen; not run: lock, design, ...

- The start DEF is read without error: the start log ends with ``Created 1734 pins`` and ``SCRIPT FINISHED``.
- The check writes a start netlist from it that holds the ports and no cell. Its start listing has 0 instances against 516,107 in the final layout, and 1,732 signal pins in each.
- The check then stops on that netlist, whether or not ``ports`` is kept.
- The exit code is 1 and the verdict SIGNOFF FAIL. ``report.json`` gives status ``error`` for the item ``run``, with no figures.
- The moved pin gives the same error as the real footprint. The check therefore does not tell a kept footprint from a changed one.

3. Moved-pin input
------------------

- ``build/f1/moved/release_1_0_footprint_moved.def`` is a copy of the footprint with one line changed.
- ``llr_out[0]`` (M4, east edge) moves from ``FIXED ( 185232 221052 )`` to ``FIXED ( 185232 221004 )``, which is 48 nm south, one M4 track.
- The project's footprint check (``python3 checks/footprint.py FOOTPRINT_DEF FINAL_DEF``) was run on REL2.0's final DEF with each footprint:

.. list-table::
   :header-rows: 1

   * - Footprint
     - Lines
     - Exit
   * - release 1.0
     - ``pass pins: 1734 pins equal in name, net, direction, layer, shape and place``, ``pass pin order along each edge (east 1154, south 76, west 504)``, ``footprint check: passed``
     - 0
   * - ``llr_out[0]`` moved
     - ``FAIL pins: 1 changed or missing, 0 new, of 1734``, ``footprint check: 1 failed``
     - 1

- The own check names the moved pin with both of its ``FIXED`` places.
- The pin order still passes on the moved copy, because ``llr_out[0]`` keeps its rank along the east edge.

4. Outcome
----------

- Sign-off 1.6d's frozen check cannot prove the footprint from a start DEF of die, rows and pins. Its reason stands as ``tool: the frozen check stops with "start.v holds no cell in lcal" on a start DEF of die, rows and pins (run F1, sign-off 1.6d)``.
- ``signoff/lcal.toml`` gets no ``[frozen]`` table. With one, the frozen check would fail every run of ``lcal``.
- ``checks/footprint.py`` stays the proof of the footprint, in CI and in ``make signoff``.
- Not tried: a start holding release 1.0's cells (its whole routed DEF or database). It is a build product of tag ``v1.0`` and is not in the repository.
