W2: whole sign-off on the closed layout
=======================================

``make final`` at 8 threads built commit ``7a6748e`` from synthesis to GDS in 4 minutes 21 s; ``signoff run signoff/lcal.toml -j 4 --record`` then ran every check in 3,112 s.

Verdict: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels and faults are not applicable, and record wrote its first row set to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (first routed layout)
     - W2
   * - setup slack, worst over modes and corners
     - +2.1 ps
     - +3.8 ps (func, SS)
   * - hold slack, worst
     - +4.6 ps
     - +9.6 ps (FF)
   * - router violations
     - 3,482
     - 0
   * - DRC markers judged
     - 101
     - 0
   * - LVS shorts, opens
     - 86, 3
     - 0, 0
   * - slew over limit
     - 109 pins
     - 0
   * - IR drop, worst rail
     - 2.88%
     - 0.93%
   * - clock latency, skew (sign-off)
     - 353 ps, 39 ps
     - 338 ps, 29 ps
   * - power (workload, TT)
     - 251.7 mW
     - 252.4 mW
   * - wire length
     - 945,650 um
     - 912,255 um

Sign-off's lines of note:

- ``slack 36 of 36 items passed``; ``clocks 22 of 22``; ``electrical 13 of 13``; ``ir 2 of 2``, drop 6.54 mV.
- ``drc 3 of 3 items passed``, with 81,880 markers of rules that stock blocks also break, which it does not judge; the register files are black boxes taken as their LEF pins.
- ``mutants 2 of 2``: 28 of 30 over all modules, 20 of 20 in control logic; survivors 14 and 32 are the two equivalent ones of M2.
- Macro timing and power use the register files' typical-only Liberty with a 10% derate, so figures on those paths are estimates.
