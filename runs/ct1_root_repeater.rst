CT1: a repeater under the clk_sym root
======================================

Run CT1 took out one clock buffer under the clk_sym root and rebuilt the layout from the clock tree stage on.
The start is the placed database of commit ``f12d3e8``'s flow (the layout of REL2.0C), copied into a build folder of its own; ``make final FLOW_THREADS=8`` reran clock_tree (100 s) to finish (18 s).

1. Cause
--------

REL2.0C's worst setup path (slc_soft[78] at SS) shows the clk_sym tree from the pin:

::

   clkbuf_0_clk_sym/Y (BUFx24_ASAP7_75t_SL)          0.0620   root, at the pin (95.7, 1.1 um)
   clkbuf_leaf_0_clk_sym/Y (BUFx16f_ASAP7_75t_SL)    0.0870   fanout 1, at (90.0, 28.1 um)
   clkbuf_1_0_0_clk_sym/Y (BUFx16f_ASAP7_75t_SL)     0.1096   fanout 1, at (99.3, 51.0 um)
   clkbuf_2_0_0_clk_sym/Y (BUFx16f_ASAP7_75t_SL)     0.1467   fanout 3, at (75.1, 111.0 um)

- ``clkbuf_leaf_0_clk_sym`` is the leaf buffer that the tree builder gave the divider cells. The clock tree stage moves those cells to the root net, and the buffer is left driving the trunk alone, 27 um from the root, which the stage had moved to the pin.
- Every clk_sym register lies behind it, so it adds one level (25.0 ps at SS) to the whole domain. It stands where run ISO found a buffer ahead of the whole trunk on release 2.0's placement, which release 1.0's tree does not have.
- The divided clocks' gates hang on the root net, so clk_half and clk_qtr did not have the buffer; the clock tree stage then delayed clk_half by buffers behind its gate to line it up with clk_sym at FF (run H1).
- Port budgets count from a reference register's clock with the 5% derate and no reconvergence credit, so every picosecond of clk_sym insertion costs each port path about 0.1 ps of setup and hold.

2. Fix
------

``flow/clock_tree.tcl`` takes out, after the divider cells move to the root net, each clock buffer on the root net that drives one clock buffer alone, and connects that load to the root net.
The stage took out one buffer.
The clk_half and clk_qtr line-up then chose a BUFx4f behind clk_half (lead -0.0 ps at FF) and a BUFx6f behind clk_qtr (lead -0.6 ps at FF).

3. Before and after
-------------------

Clock figures are the flow's clock check at SS; slack is sign-off's (``signoff run signoff/lcal.toml --only slack -j 6``, 640 s).

=========================================  ==============  ==============  ==============
Figure                                     Release 1.0     REL2.0C         CT1
=========================================  ==============  ==============  ==============
Setup, func, SS                            +17.0 ps        +16.223 ps      +18.514 ps
Hold, FF, func / shift                     +8.4 / +7.9 ps  +9.054 /        +10.215 /
                                                           +9.784 ps       +10.215 ps
Setup, shift, SS                           +4,562.9 ps     +4,612.81 ps    +4,431.89 ps
clk_sym insertion / skew                   318.7 / 16.0    340.2 / 18.9    327.4 / 22.5
clk_half insertion / skew                  339.7 / 27.8    356.0 / 25.4    336.3 / 23.0
clk_qtr insertion / skew                   328.3 / 18.0    340.3 / 15.7    338.1 / 18.7
clk_ring insertion / skew                  145.3 / 3.2     160.2 / 3.3     160.3 / 2.0
Crossing skew, clk_sym to clk_half / qtr   17.7 / 21.3     22.1 / 13.0     15.5 / 24.3
Logic cells (spare check)                  -               119,141         118,043
=========================================  ==============  ==============  ==============

- The worst setup end moves from slc_soft[78] to slc_soft[183] (+18.514 ps); the next ends are within 0.25 ps of it.
- The worst hold at FF is a scan input, ``u_port_out/llr_out[792]`` SI from ``llr_out[705]`` (+10.215 ps, func and shift); slc_soft[78] follows at +10.411 ps.
- The flow's own figures after the trim stage: setup +20.00 ps, hold +10.39 ps.
- Router, spare-cell, SLVT and footprint checks pass on the new layout; the layout has 1,098 fewer logic cells.

4. Open
-------

- clk_sym's insertion is still 8.7 ps over release 1.0's, and clk_qtr's 9.8 ps; clk_sym's skew is 6.5 ps over release 1.0's. The tree builder's trunk on the island placement (run ISO) keeps them.
- clk_ring's tree is unchanged: its root stands 40 um from its pin, in the middle of the ring registers, and its insertion is 15.0 ps over release 1.0's, within the 380 ps limit by 219.7 ps.
- No whole sign-off has run on this layout in this record; the release run that follows it does.
