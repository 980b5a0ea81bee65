P1: trial placement at full size
================================

``make ci`` on commit ``2a1fdab``, 4 threads, on this machine: 12 steps passed, the density check failed and is listed.

- Synthesis: 100,722 cells, 17,260 registers, 23,962 um2 including macros, 18 s.
- Floorplan: core 183.22 x 220.05 um (north-south 1.201 times east-west), four bands of 50 um, 63.8% utilisation at the start of placement with flops at their scan flop's area.
- Placement: 113,468 cells placed, 66.0% utilisation after repair, 41 s from synthesis to detailed placement.
- Placed timing at SS, ideal clocks, func: clk_sym -14.5 ps (mapper S2 to S3 multiply, ``g_map[2]``), clk_half -1.8 ps, clk_qtr +59.3 ps, clk_ring +5,044 ps; hold +21.5 ps. Shift: setup +3,707 ps, hold +21.5 ps. All within 5% of their periods.
- Moving the port flops into a 10 um strip at their pins took the LLR output path from -74.5 ps to within the window, and put 11 bins of 10 um along the east edge over 70% local density, the fullest at 82.0%.
- Early sign-off: lock, placement (taps), constrained 19 of 19, exceptions 3 of 3 and sdc 21 of 21 passed in both modes.
- SLVT share 11.47% (13,013 of 113,468 cells).
