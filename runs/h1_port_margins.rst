H1 to H5: setup and hold margins of the release 2.0 layout
=========================================================

Runs H1 to H5 looked for the setup and hold that release 2.0 lost against release 1.0 (+17.0 ps at SS, +7.9 ps at FF) and changed the clock tree and port hold trim stages.
Each run is ``make final`` in a build folder of its own at 8 threads, from the scripts of the commit named, and, where the table gives sign-off figures, ``signoff run signoff/lcal.toml -D build=<folder> --only slack -j 4``.
Sign-off figures are the ``worst`` and ``slack`` lines of ``timing/<mode>/<corner>/sta.tsv``; clock means are the mean of the ``sink`` lines of ``timing/func/FF/sta.tsv``.

1. Cause
--------

In REL2.0 the worst setup at SS (+9.9 ps) and the worst hold at FF (+7.0 ps, shift) both lie at slicer inputs, on different ports.

- A slicer input's setup at SS plus its hold at FF is fixed by its path and the clock tree: moving delay or clock edge only trades one for the other, at about 1.8 ps of setup for 1 ps of hold.
- That sum was at least 30.6 ps on every slicer input in REL1 and came to 24.2 ps in REL2.0, at eight ports with two RVT BUFx4 hold buffers at the pin. Both targets together need 24.9 ps.
- clk_sym's registers are clocked 16.0 ps later at SS (mean 292.0 to 308.0 ps) and 9.5 ps later at FF (190.8 to 200.3 ps). A port's budget counts from a reference register, with no reconvergence credit, so the 5% derate takes about 10% of the insertion from each check, and every extra picosecond of hold padding costs setup.
- In shift every register but the ring's is clocked from clk_sym, and the port budgets count from the mean of them all. clk_half's registers were 13.3 ps ahead of clk_sym's at FF (187.0 against 200.3 ps), which moved the shift reference 2.6 ps early (197.7 against 200.3 ps) and took 3.1 ps from hold at every slicer input in shift. In REL1 the two means were 1.1 ps apart.
- The trim stage swapped hold buffers to SLVT on an estimate of the hold each swap costs. The estimate refused the swaps at the eight ports.

2. Changes
----------

- Clock tree stage: a divided clock whose registers lead clk_sym's at FF by more than 2 ps gets buffers behind its clock gate, up to three, each picked by trial from four SLVT sizes (H1 one, H2 on up to three).
- Port hold trim: every swap to a faster flavour is timed at once and undone if the port's hold falls under the floor, the hold margin and 0.5 ps (H1 SLVT only, H2 also LVT, which lies between).
- H3 made hold repair in every stage pad with SLVT buffers only. The flow's worst slicer setup came to +11.2 ps with 14 ports under +13.5 ps, against one port in H2, so the change was dropped.
- H4 lowered the trim floor to 9.0 ps. The worst slicer input gained nothing and the flow's worst hold fell to +8.4 ps, so it was dropped.
- H5 (commit ``4c59e3c``): the trim stage also swaps the hold buffers of the 200 worst setup ends under +20 ps, since hold repair after routing times FF alone. In H2 it had put an RVT BUFx2 at the D pin of ``g_map[52].u_mapper/s3_msb_product[8]``, whose setup at SS came to +10.3 ps.
- H6 (commit ``2ae3aac``): from the clock tree stage on, each input's net up to its port buffer is dont_touch, so that hold repair pads behind the port buffer. In H5, slc_soft[80] kept an RVT BUFx4 between its pin and its port buffer, driven by the port's slow edge (46 ps at SS), and had 22.4 ps between setup at SS and hold at FF.

3. Results
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS func
     - Hold FF func
     - Hold FF shift
     - clk_half less clk_sym mean at FF
     - Worst setup end
   * - REL2.0
     - +9.936 ps
     - +9.672 ps
     - +7.034 ps
     - -13.3 ps
     - slc_soft[248]
   * - H1
     - +13.249 ps
     - +9.778 ps
     - +8.485 ps
     - -4.3 ps
     - slc_soft[498]
   * - H2
     - +10.267 ps
     - +10.305 ps
     - +10.027 ps
     - +3.6 ps
     - g_map[52] product register; slicer inputs +12.4 ps (slc_soft[80]), then +17.3 ps
   * - H3
     - +12.574 ps
     - +10.060 ps
     - not read
     - as H2
     - (dropped)
   * - H4
     - flow only: +12.27 ps (slc_soft[80])
     - flow only: +8.43 ps
     -
     - as H2
     - (dropped)
   * - H5
     - +12.413 ps
     - +10.305 ps
     - +10.027 ps
     - as H2
     - slc_soft[80]; then +17.3 ps; the product register +19.6 ps
   * - H6
     - +16.223 ps
     - +9.054 ps
     - +9.784 ps
     - +5.4 ps
     - slc_soft[78]; then +17.0 ps (slc_soft[502])

- The flow's own timing of H2 read +10.93 ps setup (the same product register) and +10.10 ps hold; sign-off read +10.27 and +10.03 ps.
- With clk_half lined up, hold in shift lies 0.3 ps under hold in func (H2), against 3.1 ps in REL2.0.
- The sum of setup at SS and hold at FF is at least 25.7 ps on every slicer input in H1 and H2 but one: slc_soft[80] keeps an RVT BUFx4 at its pin and an RVT BUFx2 before its flop, and each swap took its hold under the floor.
- In H6 the sum is at least 29.1 ps on every slicer input (REL1 30.6 ps, REL2.0 24.2 ps), and every hold buffer at the slicer inputs lies behind the port buffer.
- H6's worst setup end, slc_soft[78], is padded by four SLVT BUFx2 of about 8.5 ps each at FF. Its hold reads +14.9 ps in the flow and +13.9 ps in sign-off, so one buffer less would take it under the floor, and no faster flavour is left to swap.

4. Open
-------

- Setup at SS stays 0.8 ps under release 1.0's +17.0 ps in H6, at slc_soft[78], whose padding comes in steps of one buffer. The clk_sym insertion, which none of these runs changed (flow's clock check: 340.2 ps in X10 against 318.7 ps in release 1.0), takes part of each slicer input's room through the derate.
- clk_half, lined up at FF, is 13.1 ps later than clk_sym at SS in H2 (321.4 against 308.3 ps), since the buffers behind its gate slow more at SS than the wires they balance. In REL1 it was 9.6 ps later at SS.
- The port hold trim judges hold in func mode only. With clk_half lined up, shift hold read 0.3 ps under func hold in H2 and 0.7 ps over it in H6.
