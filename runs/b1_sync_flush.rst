B1: sync run against the first testbench
========================================

The first run of the testbench on the RTL (commit ``28bb01d``) passed 8 of 9 runs. The ``sync`` run failed.

- First mismatch at cycle 6,981, symbol 31, code 0: LSB LLR expected -17, seen -16. Every earlier cycle matched; 509 mismatches followed.
- Ring readback after the load showed segment 0 of four phase and bit tables stepped in the RTL and not in the model.
- Cause: a sync pulse in SAMPLE starts FLUSH on the next clk_qtr edge. The lane's last update of the discarded window was still being written on the edge of the first FLUSH clear, which addresses entry 0. The clear took the address, but the write data was the update's sum, so entry 0 kept a count that FLUSH never cleared.
- Fix: a clear wins over an update in flight and writes 0 (``lcal_hlane``, commit ``4f6a702``). Listed as P1 in the design review.
- After: 9 of 9 runs pass.
