Hickory-LCAL integration notes
==============================

Hickory-LCAL sits between the slicer and the inner soft-decision decoder of one 212.5 Gb/s line-side lane, and the chip carries eight of them.
Each instance is a hard block with its own clock dividers, reset synchronisers and register ring node.
It needs the lane clock, the ring clock, one reset, a lane sync pulse that it shares with the decoder and the equalizer, and a place on the register ring.
The port list, the cycle rules and the register map are in the Hickory-LCAL interface description, and these notes refer to its sections.

1. Clocks
---------

============  ==================  ========  ================================================
Clock         Source              Period    What you provide
============  ==================  ========  ================================================
``clk_sym``   pin                 677.5 ps  the lane clock, at the centre of the south edge
``clk_ring``  pin                 10 ns     the ring clock, asynchronous to the lane clock
``clk_half``  divide by 2 inside  1,355 ps  nothing, its phase follows ``sync_pulse``
``clk_qtr``   divide by 4 inside  2,710 ps  nothing, its phase follows ``sync_pulse``
============  ==================  ========  ================================================

- The block takes the phase of clk_half and clk_qtr from the sync pulse. Let ``E0`` be the clk_sym edge at which its sync port flop takes a 1. The first common rising edge of clk_half and clk_qtr is then ``E0+4``, and every fourth clk_sym edge after it (Hickory-LCAL specification, section 7.3).
- The decoder and the equalizer must make their own clk_half and clk_qtr from the same clk_sym and the same sync pulse by this rule. ``dec_flip`` and the ``eq_*`` pins are then single-cycle synchronous paths. Before the first common edge after the first sync pulse that follows a reset, the freeze pair is asynchronous (section 5).
- Deliver ``sync_pulse`` to the block, the decoder and the equalizer so that all three take it on the same clk_sym edge.
- The port budgets count from the mean clock arrival at the block's port registers. Balance the clock at the neighbours' port flops to that arrival.
- The block's targets are at most 380 ps of insertion delay for clk_sym and clk_ring, at most 450 ps for clk_half and clk_qtr, and at most 60 ps of skew within a domain and between clk_sym and each divided clock at crossing registers.
- In shift mode you run both clock pins at 100 MHz, and the block's clock muxes pass clk_sym to every domain except clk_ring.
- The dividers stop with both divided clocks high during a reset longer than 19 clk_sym cycles, and start again at the reset release.

Insertion delay to the latest sink, from the flow's clock check with the 5% derate on the release 3.0 layout (run REL3.0):

============  =============  =============
Clock         SS             FF
============  =============  =============
``clk_sym``   293.6 ps       189.2 ps
``clk_half``  331.1 ps       213.6 ps
``clk_qtr``   325.1 ps       202.0 ps
``clk_ring``  157.3 ps       96.1 ps
============  =============  =============

2. Reset
--------

- ``rst_n`` is active low. It may assert at any time, and the block synchronises it into clk_sym and clk_ring.
- Hold it low for at least 48 clk_sym cycles with both clocks running (interface description, section 6).
- One pin resets every domain. The block has no reset of one domain alone at its ports.
- After every reset, send a sync pulse. Until then the block ignores ``dec_flip`` and ``eq_upd_ack``, holds ``eq_upd_req`` low, and treats the freeze pair as asynchronous (section 5).
- Start ring traffic to the block no earlier than 5 clk_ring cycles after ``rst_n`` rises. The node drops every word until the core is out of reset and an idle word has passed, so an earlier frame is lost without a reply.

3. Placement and pins
---------------------

- The outline is a rectangle whose north-south side is 1.2 times its east-west side, sized for 63% utilisation at the start of placement. The floorplan run gives its size.
- ``slc_soft`` lies on the west edge, and ``llr_out`` and ``dec_flip`` on the east edge. Every other pin lies on the south edge, with ``clk_sym`` at its centre.
- On both long edges the pins run phase-major. The nine symbols of phase 0 lie at the north end, then phase 1, and so on to phase 7 at the south.
- Long-edge pins are on M4 and M6, south-edge pins on M5, and ``clk_sym`` and ``clk_ring`` on M7.
- Signals route on M1 to M7. M8 and M9 carry power, and the supply pins are the M9 straps.
- The slicer and LLR budgets leave about 216 ps inside the block, so place the slicer's output flops and the decoder's input flops at the block's edges.

4. DELAY and the decoder's flip mask
-------------------------------------

The block pairs every frame of two ``llr_out`` words with the flip mask that the decoder returns for it.
The decoder returns masks for every frame, and the block picks those of its window.

- A frame is the two LLR words that the decoder captures at the clk_sym edge before a clk_half rising edge (``w`` = 0) and at that clk_half edge (``w`` = 1).
- Flip bit ``2s+1`` of the mask is the MSB correction and bit ``2s`` the LSB correction of frame symbol ``s = 72w + i``.
- Let ``Ld`` be the decoder's latency in clk_half cycles, from the clk_half edge at which it captures a frame's ``w`` = 1 word to the clk_half edge at which it launches that frame's mask on ``dec_flip``.
- Write DELAY = ``Ld`` + 3 over the ring. DELAY runs from 1 to 64, so ``Ld`` can be at most 61 clk_half cycles.
- For example, the reset value of DELAY, 20, suits a decoder with ``Ld`` = 17.
- Launch ``dec_flip`` from a clk_half flop within the 610 ps input budget.
- A new DELAY takes effect at the next FLUSH or window start, and a window in progress keeps its value.
- The decoder re-frames its masks on every sync pulse, as the block does.

To change the decoder's latency in operation, keep the block from pairing frames while you do it:

1. Raise ``eq_frz_req`` and wait for ``eq_frz_ack``, then 33 clk_qtr cycles more, so that a window in DRAIN has finished pairing.
2. Change the decoder's latency and write the new DELAY.
3. Read DELAY back, so that the write has reached the core.
4. Lower ``eq_frz_req``. The next window pairs its frames with the new DELAY.

5. Equalizer handshakes
------------------------------------------

Both handshakes are four-phase and run on clk_qtr, with each pin registered on both sides.
Interface description, section 5, gives the cycle rules and timing diagrams.

- ``eq_upd_req`` high means that the block has new shadow tables and asks to load them into its 72 mappers. Acknowledge it when your adaptation engine can accept a change of LLR statistics.
- The mappers change tables two clk_sym cycles after the clk_qtr edge that follows the block's capture of your acknowledge. Lower ``eq_upd_ack`` after ``eq_upd_req`` falls. The block raises no new request while your acknowledge is high.
- Raise ``eq_frz_req`` to stop table changes. Once ``eq_frz_ack`` is high, no load takes place until you lower ``eq_frz_req``.
- A freeze that arrives while the block samples discards that window, so the next adaptation uses counts taken after the release. A window that has finished sampling is still dumped and stepped, and its load waits for the release.
- Always acknowledge a pending update, even while you freeze. The block withholds ``eq_frz_ack`` until that update is done, so an engine that waits for ``eq_frz_ack`` first stops both handshakes.
- Before the first sync pulse after a reset, the block acknowledges a freeze while CONTROL bit 5 is 1, its reset value, and no window starts until the sync pulse. Until the first common clk_qtr edge after that pulse (``E0+4``) your clk_qtr phase need not be the block's, so the freeze pair is asynchronous. The block takes ``eq_frz_req`` through a two-flop synchroniser and changes ``eq_frz_ack`` three of its clk_qtr edges after the synchroniser's first stage takes the change. Synchronise ``eq_frz_ack`` on your side during that time. From ``E0+4`` on both pins are single-cycle clk_qtr paths. A core-only reset returns the block to WAIT_SYNC, and the same holds until the next sync pulse.
- ``eq_upd_req`` never rises before the first sync pulse.
- Hold a request until its acknowledge has risen. The core's reset drops both acknowledges, even with your requests high.

6. Ring configuration after reset
---------------------------------

Use this sequence on every lane after reset.
WINDOW and DELAY are taken when the sync pulse starts FLUSH, so the first window runs with them.
Keep one read outstanding on the whole ring, and send nothing after a read until its reply has returned (interface description, section 7.2).
Leave two idle words between a write frame and the next frame to the same node (interface description, section 7.3).

1. Release ``rst_n`` and wait 5 clk_ring cycles.
2. Read STATUS until the reply has op 10. Bit 14 (synced) reads 0.
3. If you seed the tables, write the shadow fields now, while the enable is still 0 (interface description, section 8). Then write CONTROL with the enable at 0, bit 4 and bit 5 at 1 (0x0032 for ``G`` = 1), so that the first UPDATE loads the seeds, and go on at step 5.
4. Without seeds, write CONTROL with the enable, the gain ``G`` and bit 5 at 1. For example, 0x0023 enables adaptation with ``G`` = 1 and keeps the freeze acknowledge before sync. A write of 0x0003 turns that acknowledge off.
5. Write WINDOW with the window length.
6. Write DELAY as section 4 derives it.
7. Send the lane sync pulse to the block, the decoder and the equalizer.
8. Read STATUS. Bit 14 reads 1 and bit 10 (write pending) reads 0. Bits 7 to 0 then count the finished windows.
9. After seeding, read CONTROL until bit 4 reads 0, and only then write it with the enable (0x0023), so that the first window that steps compares the seeds' prediction with flips measured under the seeds.

7. Scan
-------

====================  ===  =========================================================
Pin                   Dir  Use
====================  ===  =========================================================
``scan_mode``         in   0 in functional mode, 1 in test, which bypasses the dividers
``scan_en``           in   1 shifts the chains, opens every clock gate and holds the macro enables off
``scan_in[15:0]``     in   chain inputs
``scan_out[15:0]``    out  chain outputs
====================  ===  =========================================================

======================  =============  ===========  ==========================================
Mode                    ``scan_mode``  ``scan_en``  Clocks
======================  =============  ===========  ==========================================
functional              0              0            clk_sym and clk_ring at speed, dividers on
shift                   1              1            clk_sym and clk_ring at 100 MHz
capture                 1              0            clk_sym and clk_ring at 100 MHz
======================  =============  ===========  ==========================================

- Every flip-flop is a scan flop. The 16 chains each stay within one clock tree. Chain 15 holds the clk_ring flops, and chains 0 to 14 shift on clk_sym.
- The flow stitches the chains by placement, so their lengths are known only after the placement run. In the RTL ``scan_out`` is tied to 0.
- No chain ends on the first stage of a synchroniser.
- Every functional flop is on a chain. The spare flops of the islands (section 10) are on none, since their D, SI and SE inputs are tied low.
- The macros keep their contents through shift and are not on any chain. The block has no memory test of its own.
- In shift mode every scan pin has 4.0 ns of the 10 ns period on each side, and transfers between clk_ring and clk_sym are bounded to one shift period.

8. Hand-off views
-----------------

``make views`` builds every view from the final routed database into ``build/lcal/handoff``, after the flow if the layout is not yet built.
Each file is also a make target of its own, and is rebuilt only when the content of its inputs changes.
Every Liberty model comes from a session that loads one corner alone and one mode.

==========  ===================================  ====================================================================  ===================
View        File (make target)                   Use                                                                   Corner or mode
==========  ===================================  ====================================================================  ===================
GDS         ``lcal.gds``                         the layout, for the chip's GDS merge, DRC and LVS                     none
DEF         ``lcal.def``                         the placed and routed layout, for tools that read DEF                 none
database    ``lcal.odb``                         the routed database, for an ECO in the place-and-route tool            none
LEF         ``lcal.lef``                         the abstract, for placing and routing the chip                        none
netlist     ``lcal.v``                           the routed Verilog netlist, with the scan chains stitched             none
Liberty     ``lcal_slow_func.lib``               port timing of the routed block                                       SS, func
Liberty     ``lcal_slow_shift.lib``              port timing of the routed block                                       SS, shift
Liberty     ``lcal_typical_func.lib``            port timing of the routed block                                       TT, func
Liberty     ``lcal_typical_shift.lib``           port timing of the routed block                                       TT, shift
Liberty     ``lcal_fast_func.lib``               port timing of the routed block                                       FF, func
Liberty     ``lcal_fast_shift.lib``              port timing of the routed block                                       FF, shift
SPEF        ``lcal.spef``                        parasitics, for flat timing of the chip and for every model           every corner
SDC         ``lcal_func.sdc``                    the block's constraints as sign-off reads them, for flat timing       func
SDC         ``lcal_shift.sdc``                   the block's constraints as sign-off reads them, for flat timing       shift
SDC         ``lcal_func_model.sdc``              the constraints that the func models were written from                func
SDC         ``lcal_shift_model.sdc``             the constraints that the shift models were written from               shift
==========  ===================================  ====================================================================  ===================

The corners are those of the kit's cell libraries.

======  ==========  ===========
Corner  Supply      Temperature
======  ==========  ===========
SS      0.63 V      100 C
TT      0.70 V      25 C
FF      0.77 V      0 C
======  ==========  ===========

- The kit gives the macros a LEF and a typical Liberty view only, and no GDS. Every corner's model takes that typical view with the flow's 10% derate, so the figures of paths through the macros are estimates.
- The GDS holds the two register-file macros as cells without layout. The chip must close their DRC and LVS as black boxes, or merge a layout of its own.
- Every model carries the block's 5% derate of cells and wires, as sign-off times the block: its setup, hold, pulse-width and period checks, its clock-to-output arcs (early tables at 0.95, late tables at 1.05) and its clock tree paths.
- Do not derate the ``lcal`` cell again. Where your timing run derates the whole design, give the instance a derate of 1 for its delays and checks (``set_timing_derate -early 1.0 -cell_delay``, ``-late 1.0 -cell_delay``, and the same with ``-cell_check``).
- A derate of the cell at the chip level cannot stand in for the model's own. It would scale the arcs exactly, but a check holds the late data path and the early clock path of the block together, so scaling it misses the block's derate by about 5% of its clock insertion (16 ps at SS, run V1).
- ``make liberty-test`` times the func models of SS and FF in a wrapper with the block's port budgets and compares each port group's worst setup (SS) and hold (FF) slack with a sign-off run of the same layout. Run V3 gives its figures on the release 2.0 layout, every group within 0.36 ps.
- The model constraints differ from sign-off's only in leaving out ``set_driving_cell``, since a driving cell would be counted into every arc of the model. Your own cells drive the pins.
- Port delays in the SDC views count from the clocks' mean arrival at this layout's port registers. They source sign-off's port-budget procedures, which you need to read them in your own timing runs.
- The kit's extraction rules hold one model, so one SPEF, ``lcal.spef``, serves every corner. Read it at each corner of your flat timing.
- The SPEF is sign-off's extraction of the routed layout, the one that the block's sign-off timing reads, and the models are written over it. ``make views`` runs sign-off's parasitics check on the layout in a folder of its own and stops if the corners' files differ.
- The layout tool's own extraction has 7.85% more capacitance in total and 1.78% less resistance on the release 2.0 layout, so models written over it read port paths with weak drivers up to 12 ps slower than sign-off (``ring_out``, run V2). Do not extract the block again with the layout tool for the chip's timing.
- A model has only pins, so it relates the clk_half and clk_qtr ports (``dec_flip`` and ``eq_*``) to clk_sym, with the divider's clock gate in their clock path, and times them at the clk_sym period. Time these ports flat with the SDC and SPEF views, which create the divided clocks.
- Sign-off credits an input on a divided clock with the pessimism of that clock's source path, from the clk_sym pin to the divider's clock gate, which the input's reference register and its capture register share. On the release 2.0 layout it is 13.4 ps at SS and 6.9 ps at FF (run V2). A model can't show that path, so where you time the models, count the budget of ``dec_flip``, ``eq_frz_req`` and ``eq_upd_ack`` from the reference's late arrival less the credit in setup and its early arrival plus the credit in hold, as the Liberty test does.
- The model writer leaves out path exceptions with ``-to``. In these constraints they are the bounds between clk_ring and the core clocks, which lie inside the block and join no port.
- The shift model differs from the functional one in the arcs of ``scan_en``, which the functional mode holds at 0, and in the minimum clk_sym period. Its other arcs agree with the functional ones within a picosecond.
- The netlist holds the fill and tap cells, which have no Liberty view.
- The database opens only in the place-and-route tool named in the tools notes. Other tools take the DEF.

9. Power and IR drop
--------------------

The requirements assume 1.4 mW for each histogram bank and 0.9 mW for each delay-line macro (Hickory-LCAL requirements, section 4):

=====================  ======  =========  ========
Item                   Count   Each       Total
=====================  ======  =========  ========
histogram bank macro   32      1.4 mW     44.8 mW
delay-line macro       4       0.9 mW     3.6 mW
all macros                                48.4 mW
=====================  ======  =========  ========

Sign-off computes the power of the routed database at TT from the activity of the testbench's workload run.
It takes each macro's internal power from the kit's typical Liberty and adds the assumed figure above on top.
The split of run REL3.0 (release 3.0 layout, commit ``c346ce7``) is:

======================================================  ==========
Part                                                    Power
======================================================  ==========
standard cells outside the clock tree                   49.4 mW
clock tree                                              9.3 mW
macros, internal power of the typical Liberty           147.0 mW
macros, the requirements' assumption (added on top)     48.4 mW
total                                                   254.2 mW
======================================================  ==========

- The split is sign-off's figures of REL3.0: clock power 9.307 mW, sequential and combinational power 25.533 and 23.901 mW, macro power 195.445 mW (Liberty and assumption together), total 254.187 mW.
- The clock tree row is sign-off's clock power figure, and the cells outside it are its sequential and combinational power.
- The IR-drop check uses the total, 254.2 mW, with each macro at its Liberty power plus its assumed power. The requirements ask for the assumed power alone, so the check counts the macros about four times over and is conservative.
- Budget 107.1 mW for each block (cells, clock tree and the assumed macro power) if the real register files meet the requirements' assumption, and 254.2 mW as the upper bound for sizing the chip grid. The eight blocks of the chip then take 0.86 W and 2.03 W.
- Leakage is taken at TT: 4.9 mW in all (run REL3.0), most of it the macros' Liberty. Leakage at SS was not computed.
- The block's grid runs M1 and M2 rails, M5 and M6 straps (also over the macros), and M7 to M9 straps. You connect the chip grid to the M9 straps.
- Static IR drop must be at most 2% of the supply per rail. The drop of the chip grid down to the M9 straps and the drop inside the block add, so the 2% is shared between the two levels.
- The block's sign-off feeds each supply net at its 17 M9 pins, computes the drop inside the block at 254.2 mW, and checks it against the whole 2%. The block's drop is 0.94% (6.59 mV on VSS; VDD 0.82%, 5.75 mV; run REL3.0), which leaves 1.06% for the chip grid down to the M9 pins.

10. Release 2.0
---------------

Release 2.0 is a re-spin of the block on release 1.0's footprint.

- Ports: none changed. Names, directions, pin shapes, pin order and the outline are those of release 1.0. The LEF abstract equals release 1.0's (run REL2.0), and the flow holds the die, rows and pins to release 1.0's by its footprint check.
- Registers: DELAY (register 0x002) resets to 20, as in release 1.1; it was 16 in release 1.0. Every other register keeps its reset value.
- Spare cells: 80 islands of 14 cells, named ``spare_NNN_ROLE``, stand on a 24 um checkerboard with more in the south strip and next to the ring node, the control and status registers, the LMS step logic and the histogram lanes' control (Hickory-LCAL specification, section 9.1). Every logic cell lies within 25 um of an island.
- Views: one SPEF, ``lcal.spef``, sign-off's extraction of the layout, serves every corner, and every model carries the 5% derate on its arcs as on its checks (section 8). The models match sign-off's port slacks within 0.36 ps (run V3).

A metal-only ECO on the release layout uses the islands as follows:

1. Pick an island within 25 um of the registers that the change touches; ``spare_islands.txt`` among the flow's reports lists each island with its place, its flops' clock domain and why it stands there.
2. Disconnect the chosen cells' inputs from the island's tie net and connect them to the nets of the change. Keep the tie net on every input that the change leaves unused.
3. Connect the outputs. A spare flop is already on a clock leaf of its island's domain; its SI and SE stay tied low, so it is not in a scan chain, and the ECO's record must say so.
4. Route the touched nets again in metal only: incremental global route, the wires of each touched net destroyed, detailed route. The base layers (cells and their places) must not change, which sign-off's frozen check (``base_layers``) proves against the database that the ECO starts from.

11. Release 2.1
---------------

Release 2.1 acknowledges a freeze before the first sync pulse, and CONTROL bit 5 turns that off (interface description, sections 5.2 and 8).
It is a metal-only ECO on release 2.0's routed layout, in 9 spare cells of 3 islands.

- Ports, pins, pin order, the outline and the LEF abstract are release 2.0's.
- Registers: CONTROL bit 5 is new, read/write, reset value 1. Every other register is release 2.0's.
- Firmware: write CONTROL with bit 5 at 1 (section 6), or the acknowledge before sync is off.

12. Release 3.0
---------------

Release 3.0 is a re-spin of the block from its RTL on release 1.0's footprint, with the spare-cell islands placed by the flow as in release 2.0.

- Ports: the ports, pins, pin order and outline are those of releases 1.0 to 2.1. The flow's footprint check compares them with release 1.0's.
- Registers: CONTROL bit 5 is as in release 2.1, read/write, reset value 1. Release 2.0 reads it as 0 and ignores a write to it. Every other register is release 2.1's.
- Freeze before the first sync pulse: ``eq_frz_req`` reaches the freeze flop through a two-flop synchroniser in WAIT_SYNC, so you must synchronise ``eq_frz_ack`` until the first common clk_qtr edge after the first sync pulse (section 5). Release 2.1's single freeze flop took ``eq_frz_req`` directly in WAIT_SYNC.
- The acknowledge in WAIT_SYNC rises and falls two clk_qtr edges later than in release 2.1. A freeze held through a reset is acknowledged at ``R+30`` (release 2.1: ``R+22``), and after a core-only reset 12 clk_sym cycles after the first clk_qtr edge out of reset (release 2.1: 4).
- LMS: where ``acc(4)`` or ``acc(12)`` of a segment is 0, the step takes the segment's Gray sign (Hickory-LCAL specification, section 6.2). In earlier releases a zero ``acc(4)`` or ``acc(12)`` dropped that half's error, so an entry at offset 0, slope 0 was never stepped again.
- Scan: every functional flop is on a chain, CONTROL bit 5 included (section 7). The flow stitches the chains on the new placement.
- Spare cells: 82 islands with 1,148 cells, 0.97% of the logic cells, placed by the rules of release 2.0 (Hickory-LCAL specification, section 9.1; run REL3.0).
- Layout: the layout is new, so every view is new, the timing models, SPEF and GDS included (section 8). Section 1 gives the release layout's insertion delays and section 9 its power and IR drop.

13. Open items
--------------

- The macros have no layout, so the chip must close their DRC and LVS as black boxes.
- The split of the 2% IR-drop budget between the chip grid and the block is proposed above and not yet agreed.
- Macro timing and power rest on a typical-only Liberty with a 10% derate, so paths through the macros are estimates.
