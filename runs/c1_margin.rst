C1 to C4: margin on the west port paths and on clk_sym insertion
=================================================================

Run W2 signed off the layout of commit ``7a6748e`` with two thin figures: +3.8 ps of setup slack at SS on the slicer inputs and 370.6 ps of clk_sym insertion against the 380 ps limit.
The aim was at least 10 ps of setup slack at SS and at least 20 ps under the insertion limit, with hold positive at FF in both modes.
Each attempt was built from synthesis to GDS in a separate build folder at 4 threads and judged on the flow's routed timing over extracted wires (``make own-checks`` reports).

The paths
---------

The 20 worst setup paths at SS in W2 were all slicer inputs into ``u_port_in/s1_code``.
A typical one, from the routed timing report at SS (``slc_soft[227]``):

.. code-block:: text

   440.4  751.3 ^ input external delay
    21.3  772.6 ^ slc_soft[227] (in)
    20.7  793.3 ^ input12140/Y (BUFx3_ASAP7_75t_SL)
    18.2  811.5 ^ _156631_/Y (AND2x2_ASAP7_75t_SL)
    26.2  837.7 ^ hold27997/Y (BUFx2_ASAP7_75t_R)
    24.9  862.6 ^ hold27998/Y (BUFx2_ASAP7_75t_R)
    25.5  888.1 ^ hold29790/Y (BUFx2_ASAP7_75t_R)

- The port's minimum input delay is 0, counted from the mean clock arrival, so hold repair at FF pads every slicer input with about 35 ps of buffers.
- An RVT buffer costs 1.83 to 1.98 ps at SS for each ps at FF (BUFx2, the kit's Liberty, light to medium load). An SLVT buffer costs 1.61 to 1.74 ps.
- Hold repair before routing works on estimated wires and whole buffers, so it left 18 to 24 ps of hold slack at FF on many inputs where 10 ps is the flow's margin.
- 333 of the 504 slicer inputs had less than 15 ps of setup slack at SS.

The clock tree's latency report at SS put clk_sym's latest sink at 370.6 ps, 9 buffer levels from the pin, every buffer LVT.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
     - clk_sym insertion at SS
     - Kept
   * - W2
     - layout of commit ``7a6748e``
     - +3.8 ps
     - +10.0 ps (flow), +9.6 ps (sign-off)
     - 370.6 ps
     -
   * - C1
     - every clock-tree buffer SLVT (root, trunk, leaves, macro clock buffers)
     - +4.1 ps
     - +10.0 ps
     - 324 ps; clk_half 347 ps, clk_qtr 329 ps
     - yes
   * - C2
     - C1, and a 15 ps setup margin in the routed repair stages
     - -3.5 ps (the repair stage's report at SS)
     - not recorded
     - 324 ps
     - no
   * - C3
     - C1, and a new stage after hold repair that takes out hold buffers on slicer inputs with setup under 20 ps, where the FF hold slack above the 10 ps margin and a 1 ps guard covers the buffer's delay; incremental global and detailed route of the joined nets
     - +5.7 ps
     - +10.0 ps
     - 318.7 ps
     - yes
   * - C4
     - C3, and the same stage turns the remaining hold buffers on those inputs SLVT while the hold slack allows (estimated cost 25% of the buffer's FF delay), and puts a port's buffers back if its hold falls under the margin
     - +15.9 ps
     - +10.0 ps
     - 318.7 ps
     - yes

Notes on each attempt:

- C1: the clock buffers are the only cells on the insertion path, so their flavour moves insertion directly. The SLVT share stays far under the 35% limit.
- C2: repair at FF alone resized cells on paths that are critical at SS, so setup lost 3.5 ps. The change was reverted.
- C3: 264 buffers on 264 slicer inputs were chosen. The resizer's own buffer removal refused 34 of them, the ones next to the dont_touch port buffers, and gave +5.5 ps. The stage now joins the two nets itself, so the port buffer keeps its cell and place and all 264 come out (+5.7 ps). The router left no violation. 218 inputs kept their padding, because their spare hold slack was smaller than any one buffer's delay (8.4 to 16.2 ps at FF).
- C4: 348 hold buffers on 239 slicer inputs turned SLVT and none was put back. The flavours share one footprint and pin shapes, so no wire moved. The SLVT share of the final database is 12.85%.

Result
------

C4 meets both aims in the flow's routed timing: +15.9 ps of setup slack at SS and 61.3 ps under the clk_sym insertion limit, with hold at +10.0 ps at FF in func and shift.
The stage is ``flow/trim_port_hold.tcl``, between hold repair and the final views.
The layout lands only with the whole sign-off run that passes on it, recorded in its own run.

Not checked here: the sign-off's own figures for C1 to C4, which come from the whole sign-off of the landed layout.
