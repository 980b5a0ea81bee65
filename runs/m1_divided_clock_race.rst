M1: clean run of the mutant check
=================================

Sign-off's mutant check simulates the RTL as Yosys reads it. On commit ``4f6a702`` its run with no mutant failed.

- ``test=workload``: BENCH FAIL with 123,818 errors; the same run passes on the RTL in Verilator.
- Cause: clk_half and clk_qtr came from divider flops. In a zero-delay simulation the divided clocks rose one step after clk_sym, after the clk_sym flops had updated, so every clk_half and clk_qtr flop took clk_sym data one cycle late at common edges. The RTL had hidden this with blocking assignments in the divider, which Yosys turns into ordinary flops. A netlist simulation would have failed the same way.
- Fix: clk_half and clk_qtr are clk_sym through ICG cells enabled by the divider state (``lcal_clkgen``, commit ``5bb5f63``); they rise in the same step as clk_sym in every simulator. The SDC defines them with ``-edges {1 2 5}`` and ``{1 2 9}`` on the ICG outputs.
- After (run on commit ``5bb5f63``): coverage passed (3 of 3 items); mutants caught 25 of 30 over all modules (bar 26) and passed the control-logic draw. The five survivors are listed in ``signoff/pending`` until better tests catch them.
