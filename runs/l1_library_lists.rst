L1: one library version per corner, and every router report read
==================================================================

Run L1 times release 1.0's routed database at FF with the new library list, and runs the two new checks on release 1.0's files.
It was run on the working copy of commit ``b67a9ee`` (library list) and ``42d1af5`` (router check), on the release 1.0 database rebuilt in this folder (routed DEF sha256 ``b5b4967b...``, the same file as in runs W3, RC1 and RC2).

1. Cause
--------

- The flow read every Liberty file of a corner by the pattern ``*_<flavor>_<corner>_nldm_*``.
- At FF the kit holds SIMPLE_RVT in two versions, 211120 and 250407. Both were read, so 56 cells were defined twice, and the later file gave their delays.
- Sign-off reads 211120 alone (its timer script for FF names the 15 files).
- SS and TT hold one version of each library, so only FF was affected.

2. Fix
------

- ``flow/libraries.tcl`` names one version of each library family (AO 211120, INVBUF 220122, OA 211120, SEQ 220123, SIMPLE 211120) for LVT, RVT and SLVT, in the old reading order, and fails when a pattern matches other than one file.
- The layout stages and synthesis take their lists from it. At SS and TT the lists are unchanged: 15 files in the same order.
- ``checks/library_lists.tcl`` reads every cell name of each corner's list, with the two macro views, and fails on a cell defined twice. It runs in CI and in ``make signoff``.

3. Figures
----------

The release 1.0 database, timed by ``flow/report_timing.tcl`` at FF (one corner loaded, extracted wires), before and after the fix:

.. list-table::
   :header-rows: 1

   * - FF, func
     - Setup (ps)
     - Hold (ps)
   * - before (both SIMPLE_RVT versions), release 1.0 report
     - +106.4
     - +10.0
   * - after (211120 only)
     - +106.4
     - +10.0

Each clock's setup and hold, in both modes, are the same to 0.1 ps: clk_sym +106.4 / +10.0, clk_half +235.1 / +16.5, clk_qtr +193.5 / +13.8, clk_ring +5,409.3 / +12.6 ps; shift +5,093.5 / +10.0 ps.
The two versions do not differ on the paths that bind, so the fix moves no figure of release 1.0, and no trade was needed.
The flow's FF hold repair now sees the same delays as sign-off on every cell.

4. Checks seen to fail
----------------------

- ``tclsh checks/library_lists.tcl flow/libraries.tcl``: SS, TT and FF pass with 608 cells each defined once in 17 libraries.
- With a copy of the list that uses the release 1.0 pattern: ``library_lists: FAIL FF: 56 cells defined twice in 18 libraries``, exit 1; the first lines name AND2x2_ASAP7_75t_R in both SIMPLE_RVT files.
- Router check on release 1.0's reports, given route_drc.rpt and trim_port_hold_drc.rpt only as before: ``FAIL build/lcal/reports/repair_hold_drc.rpt is a DRC report that the check was not given``, exit 1.
- Given all three: ``FAIL build/lcal/reports/repair_hold_drc.rpt: 4 router violations``, exit 1. These are the 4 shorts of the VDD M5 strap at x = 76.256 to 76.272 um against the router-only M5 obstruction at the west edge of the band's fourth bank, one in each band.

5. Strap fix
------------

- The global-route stage now cuts each macro's M5 pin-edge obstruction around every M5 supply shape that crosses it, widened by the layer's spacing. A strap on the pin edge keeps vias off it by itself.
- Cut to the strap's edge only, the obstruction still touched it, and repair_hold_drc.rpt held 4 shorts 2 nm wide (run X1). With the spacing, see run X2.
