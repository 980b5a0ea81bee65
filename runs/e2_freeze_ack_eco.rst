E2: release 2.1, the freeze acknowledge ECO
===========================================

Release 2.1 acknowledges a freeze before the first sync pulse, with CONTROL bit 5 to turn that off.
It is built as a metal-only ECO on release 2.0's routed database (``make final`` on main, DEF sha256 ``cbcb115e64cf...``, the layout of run REL2.0D), with the RTL, model and bench changes in the patch ``eco/freeze_ack.patch``.
The runs below ran on the working copy that became the release 2.1 commit, at 4 threads, in ``build/eco2``.

1. The gate change
------------------

The RTL change is three lines in ``u_ctrl``: a register ``ack_before_sync`` (reset 1, written with CONTROL), a term ``ack_before_sync | eq_frz_ack`` in the acknowledge's next state beside ``state != WAIT_SYNC``, and bit 5 of CONTROL's read data.
``flow/eco_freeze_ack.tcl`` builds the same function from spare cells.
It finds every net it taps by evaluating the cells' Liberty functions over the registers that feed them: the acknowledge's hold-off condition (1 when the freeze flop holds 0, ``eq_upd_req`` is 1 or the core's reset is asserted), CONTROL's write enable (the net that selects write data against the register's own value in front of CONTROL bit 0), and the CONTROL address decode (the net that is 1 for address 0x000 alone, in front of reply data bit 4).
Its report (``build/eco2/reports/eco_changes.txt``):

.. code-block:: text

   acknowledge hold-off (freeze flop 0, eq_upd_req 1 or reset): _060808_
   CONTROL write enable _060604_, its complement _060605_
   CONTROL address decode _034977_
   write data bit 5 complement _004254_, acknowledge complement _017045_, read_valid _034887_
   island spare_010 for flop aoi22 or2: 14.4 um from u_ctrl/adapt_enable$_SDFFE_PP0P_
   spare_010_aoi22 (AOI22x1_ASAP7_75t_L): A1 _060604_, A2 _004254_, B1 _060605_, B2 eco2_ack_before_sync_n, Y eco2_ack_before_sync_mux
   spare_010_or2 (OR2x2_ASAP7_75t_L): A net9829, B eco2_ack_before_sync_mux, Y eco2_ack_before_sync_next
   spare_010_flop_0 (SDFHx1_ASAP7_75t_L): D eco2_ack_before_sync_next, QN eco2_ack_before_sync_n
   CONTROL bit 5 register spare_010_flop_0, clock clk_qtr
   island spare_067 for and2 nor2 or2: 4.5 um from u_ctrl/eq_frz_ack$_SDFF_PP0_
   spare_067_and2 (AND2x2_ASAP7_75t_L): A eco2_ack_before_sync_n, B _017045_, Y eco2_ack_either_n
   spare_067_nor2 (NOR2x1_ASAP7_75t_L): A _060808_, B eco2_ack_either_n, Y eco2_ack_wait_sync
   spare_067_or2 (OR2x2_ASAP7_75t_L): A _084278_, B eco2_ack_wait_sync, Y eco2_ack_next
   island spare_072 for nand2 nor2 or2: 11.8 um from u_ctrl/ring_rsp_data[5]$_DFFE_PP_
   spare_072_nand2 (NAND2x1_ASAP7_75t_L): A _034887_, B _034977_, Y eco2_reply_control_n
   spare_072_nor2 (NOR2x1_ASAP7_75t_L): A eco2_reply_control_n, B eco2_ack_before_sync_n, Y eco2_reply_bit5
   spare_072_or2 (OR2x2_ASAP7_75t_L): A _035019_, B eco2_reply_bit5, Y eco2_reply5_next

- CONTROL bit 5: ``next = reset | (write ? data5 : bit)``. The AOI22 muxes the complements of data bit 5 and of the bit, and the OR2 forces 1 in reset. The spare flop holds the bit, so its QN is the complement.
- Acknowledge: ``next = old | (!hold_off & (bit | ack))``, which equals the RTL's next state, since the old next state is ``!hold_off & state != WAIT_SYNC``.
- Reply data bit 5: ``next = old | (read_valid & CONTROL address & bit)``; the old data is 0 for CONTROL.
- The reset tap ``net9829`` is the nearest net of the clk_qtr reset tree that is high in reset and has no wire on M6 or M7. The stage checks that no clock gate lies between the spare flop and clk_qtr's source (18 buffers, no gate).
- The spare flop's scan input and scan enable stay on the island's tie net, so it is on no scan chain (1 of 17,267 functional flops not scan-tested).

2. Routing with M6 and above held
---------------------------------

Four routings of the same 22 nets were tried on the same edits:

.. list-table::
   :header-rows: 1

   * - Variant
     - Router violations
     - Masks changed
     - Other nets moved
   * - Incremental global route, detailed route M2 to M7 (the plain ECO route)
     - 0
     - M2 to M7, V1 to V6 (12)
     - 3 (``_000107_``, ``net10693``, ``net7393``)
   * - As above, guides limited to M2 to M5 (``set_routing_layers`` before the incremental route)
     - 0
     - M2 to M7, V1 to V6 (12); 5 nets on M6, the reset net on M7
     - 3
   * - Detailed route with ``-top_routing_layer M5``
     - 182,512 after the first pass; stopped
     - -
     - the router routes anew every one of 12,083 nets with wire above M5 (DRT-9675)
   * - Held-layer route (``flow/eco_route_held.tcl``): scratch session from the edited DEF, every other net made special with its shapes as special wires, the 22 nets routed on M2 to M5, their wiring spliced into the edited DEF
     - 0 (3, 1, 1, 0 over four passes)
     - M2 to M5, V1 to V4 (8)
     - 0 of 133,436

The held-layer route is the release's.
``flow/eco_finish.tcl`` reads the spliced DEF, gives back the 16,976 placement states and dont_touch flags that a DEF does not carry (a listing of every instance's and net's attributes equals the edited database's), checks the wiring (0 faults) and runs the router's check over the whole block (0 violations).
The whole ECO takes 36 s: edits 5 s, held route 8 s, splice 6 s, finish and GDS 17 s.
The held-layer check (``make eco-held-nets``) compares every other net's DEF entry with release 2.0's; it failed on the plain route's DEF with the 3 moved nets and passes on the release's.

3. Masks
--------

``eco/freeze_ack_masks.txt``, written by ``flow/list_changed_masks.py`` from the two GDS files (metal and via layers only):

.. code-block:: text

   M2   changed     380       0.5401  20/0 20/251
   M3   changed     418       0.7876  30/0 30/251
   M4   changed     463       3.8779  40/0 40/251
   M5   changed     257       2.4351  50/0 50/251
   V1   changed      96       0.0311  21/0
   V2   changed     154       0.0499  25/0
   V3   changed     126       0.0544  35/0
   V4   changed     168       0.0968  45/0
   # changed: M2 M3 M4 M5 V1 V2 V3 V4

M1, M6 to M9 and V0, V5 to V9 are unchanged, and sign-off's frozen check holds V5 to M9 and the base layers.

4. Frozen figures and sign-off
------------------------------

``signoff run signoff/lcal_eco2.toml -j 4 --record`` on the ECO's layout (3,050 s, with other runs beside it) gave SIGNOFF FAIL with 27 checks passed and two failed, design and equiv; it wrote the 16 recorded figures of ``lcal_eco2`` into ``runs/signoff.csv``.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 127 s
           fail bench/runs: 14 runs (at most 12)
   PASS  frozen       15 of 15 items passed, 324 s
   ERROR equiv        5 of 6 items passed, 1749 s
           error registers: 345 of 17262 registers' next states are undecided: u_lms.g_phase[0].g_bit[0].u_channel.sum[10], ...
   PASS  rtl          7 of 7 items passed, 1957 s
   PASS  slack        36 of 36 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 3048 s
   PASS  goals        10 of 10 items passed, 0 s

==========================  ===========================  =====================================
Figure                      Release 2.0 (REL2.0D)        Release 2.1 (E2)
==========================  ===========================  =====================================
setup, func, SS             +18.514 ps (slc_soft[183])   +20.134 ps (slc_soft[183])
setup, func, TT / FF        +77.038 / +108.646 ps        +76.593 / +108.580 ps
setup, shift, SS            +4,431.89 ps                 +4,432.12 ps
hold, func / shift, FF      +10.215 / +10.215 ps         +10.215 / +10.215 ps
hold, SS / TT               +27.554 / +17.724 ps         +27.554 / +17.724 ps
power                       254.198 mW                   254.199 mW
IR drop, VSS / VDD          0.95% / 0.83%                0.9467% (6.63 mV) / 0.826% (5.78 mV)
signal wire                 925,579 um                   925,753 um
cells added / removed       -                            0 / 0
cells moved / resized       -                            0 / 0
nets rerouted               -                            22
coverage, lines / branches  98.5% / 97.0%                98.48% / 96.98%
mutants                     28 of 30, 20 of 20           28 of 30, 20 of 20
==========================  ===========================  =====================================

- Setup at SS is 1.6 ps above release 2.0's, on the same slicer input path, whose cells and wires the ECO did not change. Sign-off counts the slicer's budget from a reference register whose clock arrives nearest the clk_sym mean; the mean moved by 2 fs (the used spare flop counts as a register, 17,261 against 17,260), and the reference of ``slc_soft[183]`` moved from ``g_table[5].u_ptable/active[79]`` to ``u_port_out/llr_out[493]`` (``effective.sdc`` of both runs), so the path's slack moved with the reference's clock path. Hold at FF is equal. The plain route of section 2, with three neighbours moved, gave +19.855 ps setup and +10.215 ps hold (``--only slack``).
- The flow's own routed timing over its own extraction gave +20.4 ps setup at SS and +10.4 ps hold at FF.
- The clock-tree checks at SS and FF print release 2.0's insertion and skew figures; the crossing skew clk_sym to clk_qtr reads 24.0 ps against 24.3 ps, since the spare flop of CONTROL bit 5 is now a crossing register.
- design: the bench was brought back to 12 runs by appending the two new runs to ``freeze`` and ``reset`` (``runs/e2_bench_on_release_2_0.rst``).
- equiv: the ECO's netlist keeps release 2.0's mapping of the LMS engine, while the resynthesis of the patched RTL maps it anew, so 11 of 16 channels' sums compare different multipliers. Trials of the synthesis gave 572 more cells for a change of one line of ``lcal_ctrl`` and no new register, and 646 for the release 2.1 change, in either of two arrangements of its text. The equivalence tool with registers paired by name (900 s, 163 points undecided, every other point equal) did not decide them.

5. What failed or went unchecked
--------------------------------

- The first ``[frozen]`` trial listed two used spare cells under ``except``; sign-off failed it (``2 frozen.except names that match no change``), since the check prints none of them: each keeps its place, size and clock net. The configuration has no ``except`` list.
- The project's own proof of the ECO's netlist against the release 2.1 RTL, guided by the resynthesis's stages, ended undecided after 600 s (29,508 points).
- A gate-level sign-off run of the first routing was stopped by a process kill on the machine, not by a fault of the design; the whole sign-off of section 4 ran it again.
