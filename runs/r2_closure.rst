R2: closure of the first routed layout's misses
================================================

Trial layouts in a separate build folder, each judged at the earliest stage that shows the change, then a partial sign-off (``--only slack,electrical,clocks,routing,parasitics,ir,grid,placement``); the stages landed in commit ``7a6748e``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Cause
     - Fix
     - After
   * - slew on scan flops' SE pins
     - 109 pins over 0.32 ns, worst 0.618 ns
     - repair leaves scan_en, held at 0 by case analysis, with all its loads, and later moves stretched what it built
     - the clock-tree stage builds a scan_en tree of 847 buffers (leaves of up to 24 loads) and marks it dont_touch
     - 0 pins over, worst 0.251 ns
   * - port buffers
     - 35 slc_soft inputs without a buffer
     - later repair passes removed them
     - all 1,729 port buffers dont_touch from the clock-tree stage on
     - every switching port buffered
   * - clk_sym insertion at SS, 5% derate
     - 437.3 ps at the clock-tree stage, 395.8 ps routed
     - three serial buffers from a small root to the die centre, 24-sink clusters
     - BUFx24 root at the pin, BUFx16f trunk, 32-sink clusters over 45 um, BUFx12f macro clock buffers
     - 375.1 ps at the tree, 370.8 ps routed; skew 23.9 ps
   * - routed setup on west port paths
     - -20.5 ps at ``slc_soft[188]`` in sign-off, +0.47 ps predicted by the flow
     - port delays count from the mean clock arrival taken when the constraints are read, which the routing stages did before any wire existed
     - the constraints are read again after global-route estimation and after extraction
     - +3.8 ps in sign-off
   * - static IR drop
     - VDD 2.88%, VSS 2.65%
     - the drop was even over the core, in the M6 to M8 straps between crossings, fed by 8 M9 pins a net
     - M7, M8 and M9 straps at 10.8 um instead of 21.6 um, 17 M9 pins a net
     - VDD 0.83%, VSS 0.94%
   * - FF hold in the flow's reports
     - -27.2 ps at the delay macros' write addresses, where sign-off read +9.6 ps
     - extraction without ``-for_timing`` never reached the timer, so the report timed no wires
     - ``-for_timing`` in every report that extracts
     - the flow reads 10.07 ps, sign-off 9.6 ps

Open after this run: clk_sym insertion is 370.8 ps against an aim of 360 ps; the west port paths keep only a few ps of setup margin.
