Hickory-LCAL interface description
==================================

Hickory-LCAL maps the 72 soft symbols of every clk_sym word from the slicer to two LLRs each for the decoder.
Behind the mapper it counts soft codes and decoder corrections, steps its shadow tables once per window, and loads them into the mappers through a handshake with the equalizer.
A register ring node gives you the settings, the status and the tables.
You can verify the block from what is given here together with the table format, the window sequencer and the LMS rules of the Hickory-LCAL specification, sections 3, 5 and 6.

In the timing rules below, edge ``k`` is a rising clk_sym edge, and a value on an input pin in the cycle that ends at edge ``k`` is captured at ``k``.

1. Ports and clocks
-------------------

==============================  =======  ====  ========  ===============  ======================================
Port                            Dir      Bits  Clock     Delay outside    Register at the pin
==============================  =======  ====  ========  ===============  ======================================
``clk_sym``                     in       1     pin       period 677.5 ps  reference clock
``clk_ring``                    in       1     pin       period 10 ns     asynchronous to the others
``rst_n``                       in       1     none      asynchronous     two-flop synchronisers
``slc_soft``                    in       504   clk_sym   440 ps           S1 port flops
``llr_out``                     out      864   clk_sym   440 ps           S5 port flops
``dec_flip``                    in       288   clk_half  610 ps           mask flops
``sync_pulse``                  in       1     clk_sym   340 ps           sync port flop
``eq_frz_req eq_upd_ack``       in       2     clk_qtr   1,355 ps         freeze and acknowledge flops
``eq_frz_ack eq_upd_req``       out      2     clk_qtr   1,355 ps         handshake registers
``ring_i_vld ring_i_dat``       in       17    clk_ring  4.0 ns           node output and state registers
``ring_o_vld ring_o_dat``       out      17    clk_ring  4.0 ns           the same node output registers
``scan_mode``                   in       1     none      static           clock muxes
``scan_en``                     in       1     none      static           scan flops, clock gates, macro enables
``scan_in[14:0]``               in       15    clk_sym   40% of period    chains 0 to 14
``scan_out[14:0]``              out      15    clk_sym   40% of period    chains 0 to 14
``scan_in[15] scan_out[15]``    in, out  2     clk_ring  40% of period    chain 15
==============================  =======  ====  ========  ===============  ======================================

- An input delay is the latest arrival after the launching edge. An output delay is the part of the period that the neighbour keeps. The least delay is 0 ps on every port.
- Delays count from the mean arrival of the clock at the block's port registers.
- In shift mode every port has 4.0 ns of the 10 ns shift period on each side.
- clk_half (1,355 ps) and clk_qtr (2,710 ps) are made inside the block. Your clk_half and clk_qtr must have the phase that section 3 sets.

2. Words and LLRs
-----------------

- A word holds symbols ``i`` = 0 to 71, symbol 0 the earliest. Symbol ``i`` has interleave phase ``i mod 8``.
- Symbol ``i`` arrives on ``slc_soft[7i+6:7i]`` as an unsigned soft code from 0 to 127.
- Its MSB LLR leaves on ``llr_out[12i+11:12i+6]`` and its LSB LLR on ``llr_out[12i+5:12i]``.
- An LLR is 6-bit two's complement, -32 to +31 steps of 1/4 nat. A positive LLR favours the bit value 1, with the Gray map 00, 01, 11, 10 from the lowest PAM4 level up.
- The word captured at edge ``k`` is driven on ``llr_out`` from edge ``k+4``. There is no valid signal and no stall.
- The LLR values follow the active table of the symbol's phase (Hickory-LCAL specification, sections 3.2 and 3.3).
- All 72 mappers change tables on the same word. The first word mapped with a new table is the one captured at the edge that changes the active table (section 5.1).

3. Sync pulse and divided clocks
--------------------------------

Let ``E0`` be the clk_sym edge at which the sync port flop takes a 1.
clk_half and clk_qtr rise together at edge ``E0+4`` and at every fourth edge after it, and clk_half also rises two edges after each of these.
The re-phase latency is therefore four clk_sym cycles from ``E0``.
To reach the new phase the divider holds its state for up to three extra clk_sym cycles, so a divided clock phase can be stretched but is never shortened.
A pulse that agrees with the current phase is captured on a common rising edge and changes no clock edge.

The example below has the divider one state ahead of the new phase.

.. code-block:: text

                  E0-2  E0-1  E0    +1    +2    +3    E0+4  +5    +6    +7    E0+8
                  |     |     |     |     |     |     |     |     |     |     |
   sync_pulse     ______/-----\_____________________________________________________
   sync port flop ____________/-----\_______________________________________________
   phase counter  =0====X1====X2====X1====X2====X3====X0====X1====X2====X3====X0====
   divider state  =0====X1====X2================X3====X0====X1====X2====X3====X0====
   clk_half       ------\_____/-----------------\_____/-----\_____/-----\_____/-----
   clk_qtr        ------------\_______________________/-----------\___________/-----

- Drive ``sync_pulse`` high for one clk_sym cycle. A longer pulse acts as its last cycle, and a second pulse before ``E0+4`` starts the count again.
- Every pulse restarts the window. In WAIT_SYNC, FLUSH or SAMPLE the sequencer enters FLUSH at the clk_qtr edge ``E0+4``. In DRAIN, DUMP or UPDATE the pulse is latched, and FLUSH follows when UPDATE ends.
- The first pulse after reset sets STATUS bit 14 (synced).

4. Frame and mask alignment
---------------------------

- A frame is the word captured at a clk_half edge ``K`` (``w`` = 0) and the word captured at ``K+1`` (``w`` = 1). Frame symbol ``s = 72w + i``.
- The slicer word on the pins in the same clk_sym cycle as ``sync_pulse`` is a ``w`` = 0 word.
- The frame enters the delay line at the clk_half edge ``K+2``, and its mask must be on ``dec_flip`` in the clk_half cycle that ends at the ``D``-th clk_half edge after ``K+2`` (``D`` from DELAY), as a decoder on the same sync pulse counts them. Without a sync pulse that stretches a clk_half cycle in between, that is clk_sym edge ``K + 2 + 2D``.
- Measured from the edge that launches the frame's first word on ``llr_out`` (``K+4``), the mask is then captured ``2D - 2`` clk_sym cycles later.
- ``dec_flip[2s+1]`` is the MSB flip and ``dec_flip[2s]`` the LSB flip of frame symbol ``s``. A 1 means the decoder corrected that bit's hard decision.
- The mask flops capture ``dec_flip`` at every clk_half edge, and the lanes use it only for frames of a window. Keep the alignment at all times, since no port shows which frames are sampled.

5. Equalizer handshakes
-----------------------

Both handshakes are four-phase on clk_qtr: the request rises, the acknowledge rises, the request falls, the acknowledge falls.
The block acts on its two input flops, which take ``eq_frz_req`` and ``eq_upd_ack`` at every clk_qtr edge (``eq_frz_req`` through a synchroniser in WAIT_SYNC, section 5.2).
The equalizer must hold a request until its acknowledge has risen. A request that falls before that can still see the acknowledge high for one clk_qtr cycle, from the edge at which the flop takes 0 to the next.
The core's reset drops both handshakes: the acknowledges fall at the first clk_qtr edge in reset even with the requests high (section 6).
In the diagrams each clk_qtr cycle is four clk_sym cycles wide, and an input pin is drawn at the edge that launches it in the equalizer.

5.1 Table update
~~~~~~~~~~~~~~~~

- A load is due at UPDATE when the LMS engine changed a shadow entry or CONTROL bit 4 asks for one.
- ``eq_upd_req`` rises at the clk_qtr edge that enters UPDATE, unless the freeze flop or the acknowledge flop holds 1. It then rises at the first edge after both hold 0.
- Let ``A`` be the first clk_qtr edge at which the acknowledge flop holds 1. The block starts the load at ``A+1``. The active tables change at the second clk_sym edge after ``A+1``, and ``eq_upd_req`` falls at ``A+2``.
- An acknowledge that is high for one clk_qtr cycle still loads. An acknowledge without a request is ignored.

.. code-block:: text

                  U-1     U       U+1     A       A+1     A+2     A+3     A+4     A+5
                  |       |       |       |       |       |       |       |       |
   eq_upd_req     ________/-------------------------------\_______________________________
   eq_upd_ack pin ________________/-------------------------------\_______________________
   ack input flop ________________________/-------------------------------\_______________
   load_strobe    __________________________________/-\___________________________________
   active table   =old================================Xnew================================

5.2 Freeze
~~~~~~~~~~

- Let ``F`` be the clk_qtr edge at which the freeze flop takes 1. ``eq_frz_ack`` rises at ``F+1`` when ``eq_upd_req`` is low. In WAIT_SYNC this needs CONTROL bit 5 at 1, as described below.
- In FLUSH or SAMPLE the window is discarded and FLUSH starts at ``F+1``. FLUSH starts again at every edge while the freeze flop holds 1.
- In DRAIN, DUMP or UPDATE the dump completes and the LMS engine steps. A load that falls due waits with ``eq_upd_req`` low until the freeze ends, and FLUSH follows when UPDATE ends.
- Let ``G`` be the edge at which the freeze flop takes 0. ``eq_frz_ack`` falls at ``G+1``, and SAMPLE starts 64 clk_qtr cycles after ``G``.
- While ``eq_frz_ack`` is high no request rises and the active tables do not change.
- In WAIT_SYNC, before the first sync pulse, the freeze flop takes ``eq_frz_req`` through a two-flop clk_qtr synchroniser. A pin change that its first stage takes at edge ``Q`` reaches the freeze flop at ``Q+2`` (``F`` or ``G``), and ``eq_frz_ack`` follows at ``Q+3``, two edges later than from FLUSH on. The acknowledge rises there only while CONTROL bit 5 is 1, its reset value. ``eq_upd_req`` is always low in WAIT_SYNC.
- Until the first common clk_qtr edge after the first sync pulse that follows a reset (``E0+4``, section 3), your clk_qtr phase need not be the block's, so the freeze pair is asynchronous: the block synchronises ``eq_frz_req``, and you must synchronise ``eq_frz_ack``. From ``E0+4`` on both are single-cycle clk_qtr paths. A core-only reset (section 6) returns the sequencer to WAIT_SYNC, and the same holds until the next sync pulse.
- The sequencer stays in WAIT_SYNC through such a freeze. A freeze that ends in WAIT_SYNC starts no FLUSH, and SAMPLE waits for a sync pulse.
- A sync pulse during such a freeze moves the sequencer to FLUSH at ``E0+4`` (section 3). FLUSH then starts again at every edge while the freeze flop holds 1, ``eq_frz_ack`` falls at ``G+1``, and SAMPLE starts 64 clk_qtr cycles after ``G``.
- With CONTROL bit 5 at 0 the acknowledge does not rise in WAIT_SYNC, and ``eq_frz_ack`` can rise from the clk_qtr edge after the one that enters FLUSH.
- Bit 5 decides only whether ``eq_frz_ack`` can rise in WAIT_SYNC. An acknowledge that is high falls only at ``G+1``, whatever is written to the bit, so an acknowledge that rose while the bit was 1 stays high in WAIT_SYNC after a write of 0.
- A CONTROL write that the core executes at clk_qtr edge ``W`` changes bit 5 at ``W``, and ``eq_frz_ack`` follows the new value from ``W+1``. In ring terms, ``W`` lies 8.1 to 11.5 ns after ``N`` (section 7.3), so with the freeze flop at 1 in WAIT_SYNC a write of 1 raises ``eq_frz_ack`` 10.8 to 14.2 ns after ``N``.

.. code-block:: text

                  F-2     F-1     F       F+1     F+2     G-1     G       G+1     G+2
                  |       |       |       |       |       |       |       |       |
   eq_frz_req pin ________/-------------------------------\_______________________________
   freeze flop    ________________/-------------------------------\_______________________
   eq_frz_ack     ________________________/-------------------------------\_______________
   sequencer      =SAMPLE=================XFLUSH==========================================

5.3 Freeze against a pending update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A request that is high is never withdrawn, and ``eq_frz_ack`` stays low until it falls. You must acknowledge it while you freeze.
- The acknowledged load always takes place. ``eq_frz_ack`` rises at ``A+3``, one edge after ``eq_upd_req`` falls, and FLUSH starts at ``A+2``.
- An equalizer that waits for ``eq_frz_ack`` before it acknowledges stops both handshakes until reset.

.. code-block:: text

                  U-1     U       U+1     A       A+1     A+2     A+3     A+4     A+5
                  |       |       |       |       |       |       |       |       |
   eq_upd_req     ________/-------------------------------\_______________________________
   eq_frz_req pin ________/---------------------------------------------------------------
   freeze flop    ________________/-------------------------------------------------------
   eq_upd_ack pin ________________/-------------------------------\_______________________
   ack input flop ________________________/-------------------------------\_______________
   load_strobe    __________________________________/-\___________________________________
   eq_frz_ack     ________________________________________________/-----------------------
   sequencer      =UPDATE=================================XFLUSH==========================

6. Reset
--------

``rst_n`` is asynchronous and active low.
Hold it low for at least 48 clk_sym cycles (32.5 ns) with clk_sym and clk_ring running.
The dividers are loaded with ``s`` = 0 only after 19 cycles of the clk_sym reset, and a four-state simulation needs that load to give them a value.
The 48 cycles cover three clk_ring cycles, so that the ring node's reset has set its request toggle before the core leaves reset and copies it; from an unknown power-up state a shorter reset leaves the ring crossing unknown, and the node then drops every request.
``R0`` is the first clk_sym edge at which the reset synchroniser samples ``rst_n`` low, and ``R`` the first at which it samples it high.

=========  ====================================================================================
Edge       Event
=========  ====================================================================================
``R0+2``   the clk_sym, clk_half and clk_qtr resets assert
``R0+3``   ``llr_out`` and the S1 flops go to 0, and the sync port flop is held at 0
``R0+6``   latest first clk_qtr edge in a reset in operation, at which ``eq_upd_req`` and ``eq_frz_ack`` go low; from an unknown power-up state they are known from ``R+6``
``R0+18``  last divider step of the free run into reset
``R0+21``  latest edge by which the dividers park at ``s`` = 0, with clk_half and clk_qtr high
``R+2``    the clk_sym reset releases, and S1 takes ``slc_soft`` from ``R+3``
``R+3``    the dividers leave ``s`` = 0, so clk_half and clk_qtr rise together at ``R+6`` and every fourth edge after it
``R+17``   the clk_half and clk_qtr resets release, on an edge that is no divided clock edge
``R+18``   first clk_half and clk_qtr edge out of reset, with the sequencer in WAIT_SYNC; the freeze synchroniser and the acknowledge flop, held at 0 in reset, take ``eq_frz_req`` and ``eq_upd_ack``
``R+30``   earliest rise of ``eq_frz_ack``, for ``eq_frz_req`` high at ``R+18`` (CONTROL bit 5 at its reset value 1)
=========  ====================================================================================

=============================  =============================================  ===========================================
Port                           While the logic behind it is in reset          First transfer after reset
=============================  =============================================  ===========================================
``slc_soft``                   not taken, S1 holds 0                          word captured at ``R+3``
``llr_out``                    0                                              ``0x830`` per symbol from ``R+3`` to ``R+6``
``dec_flip``                   ignored                                        used from the first window's frames
``sync_pulse``                 ignored, no re-phase                           pulse captured at ``R+18``
``eq_frz_req eq_upd_ack``      ignored, both flops hold 0                     flops take them at ``R+18``
``eq_frz_ack eq_upd_req``      0                                              ``eq_frz_ack`` at ``R+30`` for ``eq_frz_req`` high at ``R+18``; ``eq_upd_req`` low until the sequencer leaves WAIT_SYNC
``ring_i_* ring_o_*``          by span, in the ring table below               header taken at ``N0+5`` at the earliest
=============================  =============================================  ===========================================

- ``0x830`` is the LLR pair of code 0 in the default table (MSB -32, LSB -16). The word captured at ``R+3`` is the first on ``llr_out``, from ``R+7``.
- After reset the sequencer waits in WAIT_SYNC, as FLUSH, with ``dec_flip`` and ``eq_upd_ack`` ignored, until a sync pulse (section 3). A freeze is acknowledged there while CONTROL bit 5 is 1 (section 5.2), and ignored otherwise.
- A freeze held through the core's reset is taken by the synchroniser at ``R+18`` and by the freeze flop at ``R+26``, and acknowledged at ``R+30``.
- Registers, tables and counters take the reset values of section 8. The banks and the delay line are cleared by FLUSH before the first window.

The ring node has a reset synchroniser of its own on clk_ring, so its reset starts and ends later than the core's (the clk_sym, clk_half and clk_qtr logic).
``L0`` and ``N0`` are the first clk_ring edges at which that synchroniser samples ``rst_n`` low and high.
The node is in reset from ``L0+2`` to ``N0+2``.
It also keeps a view of the core's readiness through a second synchroniser, which is cleared in the node's reset and set two clk_ring edges after the core's first clk_qtr edge out of reset.
With ``rst_n`` low for 48 cycles or more, the spans below follow one another, and the core is in reset alone only in the first.
A word is said to leave at the clk_ring edge after which ``ring_o_*`` carries it, and an idle word is ``ring_o_vld`` = 0 with ``ring_o_dat`` = 0.
``N`` is the edge that takes the data word of a read, whose reply header leaves at ``N+5`` and data word at ``N+6`` (section 7.3).

.. list-table::
   :header-rows: 1

   * - Span
     - Core and node
     - Words on ``ring_i_*``
     - Words on ``ring_o_*``
     - Shown by
   * - ``R0+2`` to ``L0+2``, from 1.4 to 2.0 ns until 20 to 30 ns after ``rst_n`` falls
     - The core is in reset. The node runs and sees the core ready.
     - Taken and passed as out of reset (section 7.2). A frame for another node passes with its hop count lowered, and a reply passes unchanged. A request with hop count 0 is taken, and the core acknowledges it without executing it.
     - Each word leaves one clk_ring cycle after it enters, and the words of a taken request leave as idle words. A reply whose data word leaves by ``L0+1`` is complete and carries the value that the core sampled before its reset. A read with ``N`` = ``L0-4`` gets its reply header at ``L0+1`` and no data word. A read with ``N`` at ``L0-3`` or later gets no reply.
     - ``reset``: a frame for the next node with its header at ``L0`` passes, and a read with ``N`` = ``L0-2`` gets no reply. ``reset_reply``: replies whose data words leave at ``L0`` and ``L0+1`` carry the values read. No run shows a reply header without its data word, since the testbench fails a reply that the node's reset cuts; a ``reset_reply`` read with ``N`` = ``L0-4`` and a testbench that expects the lone header would show it. No run drives a reply into ``ring_i_*``.
   * - ``L0+2`` to ``N0+2``
     - The node is in reset. The core leaves reset at ``R+2`` and ``R+17``, within this span.
     - Every word is dropped, frames for other nodes and replies included.
     - Idle. A frame whose header leaves at ``L0+1`` leaves without its data word.
     - ``reset``: a frame for a node two hops on with its header at ``L0+3`` is dropped. Every run checks that ``ring_o_*`` is idle through its first reset.
   * - ``N0+2`` until the node's view of the core is set and an idle word has entered
     - Both run. The node sees the core not ready.
     - Every word is dropped, frames for other nodes and replies included. A header at ``N0+4`` is dropped, and the first header that the node takes or passes is at ``N0+5`` at the earliest.
     - Idle.
     - ``reset``: a frame for the next node whose header enters at ``N0+1`` and a write with its header at ``N0+4`` are dropped, and the first read, with its header at ``N0+5``, returns the reset value of DELAY. No run drops a frame for another node whose header enters in this span; a ``reset`` frame for the next node with its header at ``N0+4`` would show it.

A pulse on ``rst_n`` shorter than 48 cycles is outside the specification.
One that no clk_ring edge samples resets the core alone.
Such a pulse is at most 14 clk_sym cycles long, and the dividers park only after 16 cycles of the clk_sym reset, so they keep running in their phase.
The clk_sym reset then releases at ``R+2`` as after a long reset, but the clk_half and clk_qtr resets release at the first clk_sym edge from ``R+17`` on that enters divider state ``s`` = 3.
The first clk_half and clk_qtr edge out of reset is therefore the first common edge from ``R+18`` on, at ``R+18`` to ``R+21``, and a freeze held through the pulse is acknowledged three clk_qtr edges later, at ``R+30`` to ``R+33``.
The node behaves as follows:

- The node keeps its state, the overrun flag included.
- Let ``C0`` be the first clk_ring edge at which the node's second synchroniser samples the core in reset, after the core's first clk_qtr edge in reset. From ``C0+3`` the node takes and passes no header until its view of the core is set again and an idle word has entered. Those words are dropped, frames for other nodes and replies included, and ``ring_o_*`` is idle for them.
- A read in flight is answered, because the core acknowledges it in reset. The reply data word holds the value of the last read that the core completed before the reset, not the register, and the reply header can leave at ``N+4``.

The last part of bench run ``reset`` drives an 8-cycle pulse between two clk_ring edges during a freeze, once in each divider phase, and checks the divided clocks, the acknowledge and the first access after it. No run drives such a pulse during a read.

7. Ring
-------

7.1 Frame format
~~~~~~~~~~~~~~~~

A frame is two consecutive words with ``ring_i_vld`` high, at 16 bits and 100 MHz.

======  =======  ========================================================
Word    Bits     Content
======  =======  ========================================================
header  [15:14]  op (00 write, 01 read, 10 read reply, 11 reserved)
header  [13:10]  hop count
header  [9:0]    register address
data    [15:0]   write data, reply data, or 0 in a read (ignored)
======  =======  ========================================================

7.2 Node
~~~~~~~~

- A word on ``ring_i_*`` in the clk_ring cycle that ends at edge ``m`` is on ``ring_o_*`` from edge ``m``. An idle word leaves with ``ring_o_vld`` = 0 and data 0.
- A write or read with a hop count above 0 passes with the count lowered by one. A reply passes unchanged. A frame with op 11 passes unchanged, as a reply does.
- A write or read with a hop count of 0 is taken, and both of its words leave as idle words.
- A header that is not followed at once by a data word starts no request. If it is passing, it leaves alone.
- The node decides on a taken request at its data word. If a request is still with the core, a read waits for its reply, or a reply is not yet sent, the request is dropped and the overrun flag (STATUS bit 15) is set.
- The reply to a read is a header (op 10, hop count 0, the read's address) and then the data word.
- A reply starts only in a cycle whose input is not a data word. A word that arrives in either cycle of a reply is lost, its whole frame is lost, and the overrun flag is set.
- The controller keeps one read outstanding on the whole ring and sends nothing until its reply has returned.

7.3 Timing with the core out of reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``N`` be the clk_ring edge that takes the data word of a request.
clk_ring is asynchronous to the core, so the core side is given as a range.

- A write changes its register 8.1 to 11.5 ns after ``N``.
- A sync pulse can stretch one clk_qtr cycle by up to three clk_sym cycles (section 3). Each bound of this section that spans that cycle then grows by up to 2.03 ns.
- A read samples a register 10.8 to 14.2 ns after ``N``, and a table field one clk_qtr cycle earlier. Its reply header leaves at the fifth clk_ring edge after ``N`` and its data word at the sixth.
- After a write the node is busy until the core's acknowledge has passed its synchroniser, two or three clk_ring cycles after ``N``. Leave two idle words between a write frame and the next frame to the same node. With one idle word the next request is dropped when the acknowledge comes back late.

8. Registers
------------

==============  =============  ==============  =====  =======  ================================================================
Address         Name           Field           Bits   Reset    Access
==============  =============  ==============  =====  =======  ================================================================
0x000           CONTROL        enable          [0]    0        read/write, taken by the LMS engine in the first cycle of DUMP
0x000           CONTROL        gain ``G``      [3:1]  1        read/write, taken with the enable, 0 steps nothing
0x000           CONTROL        load request    [4]    0        write 1 to ask for a load at the next UPDATE, reads 1 until
                                                               ``eq_upd_req`` falls, a write of 0 has no effect, and a
                                                               requested load cannot be withdrawn
0x000           CONTROL        ack before      [5]    1        read/write, 1 acknowledges a freeze in WAIT_SYNC (section 5.2)
                               sync
0x001           WINDOW         length          [7:0]  1        read/write, pending, in units of 256 frames, 0 acts as 1
0x002           DELAY          ``D``           [6:0]  20       read/write, pending, 0 acts as 1, above 64 acts as 64
0x003           STATUS         windows done    [7:0]  0        read, steps at the end of every DUMP and wraps at 256
0x003           STATUS         frozen          [8]    0        read, equal to ``eq_frz_ack``
0x003           STATUS         saturation      [9]    0        read, sticky, write 1 to clear
0x003           STATUS         write pending   [10]   0        read, 1 from a WINDOW or DELAY write until it is taken
0x003           STATUS         seed refused    [11]   0        read, sticky, write 1 to clear
0x003           STATUS         load pending    [12]   0        read, 1 from the CONTROL write that sets bit 4, or from UPDATE
                                                               entry when the LMS changed an entry, until ``eq_upd_req`` falls
0x003           STATUS         update request  [13]   0        read, equal to ``eq_upd_req``
0x003           STATUS         synced          [14]   0        read, set by the first sync pulse after reset
0x003           STATUS         ring overrun    [15]   0        read, sticky, write 1 to clear, held in the ring node
0x004 to 0x1FF  none                                           read 0, writes ignored
0x200 to 0x2FF  active tables  offset, slope   [7:0]  default  read, writes ignored
0x300 to 0x3FF  shadow tables  offset, slope   [7:0]  default  read/write, a write is a seed write
==============  =============  ==============  =====  =======  ================================================================

- Bits not listed read 0 and are ignored on a write.
- A CONTROL write sets the enable, the gain and bit 5. To change bit 5 alone, write the enable and gain in force with bit 4 at 0, since bit 4 at 1 asks for another load.
- The Hickory-LCAL integration notes, sections 10 to 12, give how the releases differ at the ports and registers.
- A table address holds ``[8]`` 1 for shadow and 0 for active, ``[7:5]`` the phase, ``[4]`` the bit (0 MSB), ``[3:1]`` the segment and ``[0]`` the field (0 offset, 1 slope). A read returns the 8-bit field sign-extended to 16 bits. The default table is given in the Hickory-LCAL specification, section 3.3.
- WINDOW and DELAY writes wait in pending registers, which the sequencer takes on entry to FLUSH and to SAMPLE. A read returns the last value written, as written.
- A seed write is accepted only while the enable is 0, the sequencer is not in DUMP, and STATUS bit 12 is 0. Otherwise it is refused and sets STATUS bit 11. A seed write raises no request, so the seeded table reaches the mappers with the next load.
- STATUS bits 9 and 11 clear when the core executes the write, and bit 15 when the node accepts it.

9. Requests that meet
---------------------

**Seed write against an LMS step.**
They never meet, because a seed write is refused while the enable is 1 and during DUMP, and the LMS engine writes the shadow tables only in DUMP.

**Seed write against a load.**
A seed write is refused while STATUS bit 12 is 1 (section 8), and the active tables change before bit 12 falls with ``eq_upd_req``.
A seed write that was accepted before bit 12 rose is in the load.

**Ring load request against an LMS load in the same UPDATE.**
One request and one load serve both.
A CONTROL write with bit 4 set that the core executes at ``A+1`` or earlier is served by the load that starts at ``A+1``. One executed at ``A+2`` keeps bit 4 at 1, and the next UPDATE loads again.

**Freeze and acknowledge on the same clk_qtr edge.**
The load starts at ``A+1`` as usual, ``eq_upd_req`` falls at ``A+2``, ``eq_frz_ack`` rises at ``A+3`` and FLUSH starts at ``A+2``.
A freeze flop that takes 1 on the edge that enters UPDATE does not hold back the request, because the request looks at the flop before that edge.

**Sync pulse and freeze in the same window.**
Both restart the window and give one FLUSH.
The clocks re-phase at once whatever the freeze does, and ``eq_frz_ack`` keeps its level through the stretched clk_qtr cycle.
When both arrive in WAIT_SYNC, FLUSH or SAMPLE, the next SAMPLE starts 64 clk_qtr cycles after the later of the freeze flop's fall and the clk_qtr edge that sees the pulse.
When they arrive in DRAIN, DUMP or UPDATE, one FLUSH follows the end of UPDATE.

**Sync pulse against a load.**
A load started before the pulse goes ahead, and the active tables change at the second clk_sym edge after the clk_qtr edge that starts it.
``eq_upd_req`` falls at the next clk_qtr edge, which can be stretched.

**Two writes to DELAY or WINDOW before either is taken.**
The last value written is taken, and the earlier one is lost.
WINDOW and DELAY are independent, so their order is free.
A write that the core executes on the edge that takes the pending values stays pending, and STATUS bit 10 stays 1.

**STATUS clear against a new sticky event on the same edge.**
The event wins and the bit stays 1.
A refused seed write and a STATUS write are both ring requests, which the core executes one at a time, so they never meet.

**Table readback of an active entry on the load edge.**
The active tables change at a clk_sym edge that is no clk_qtr edge, and a read samples them at a clk_qtr edge.
A read whose table field is sampled at ``A+1`` or earlier returns the old value, and from ``A+2`` on the new one. A read never returns a mix.

**Shadow readback against an LMS step on the same edge.**
The read returns the value before the step.

**Ring frame arriving while a reply is sent.**
The frame is lost whole and the overrun flag is set (section 7.2).

**Read of a register whose pending value differs from the value in force.**
WINDOW and DELAY return the pending value as written, for example 0 or 100, and STATUS bit 10 shows that a write waits.
The value in force cannot be read.
CONTROL returns the enable, the gain and bit 5 as written, and a dump in progress keeps the values it took at its start.

**Sync pulse during reset.**
A pulse captured from ``R0+3`` to ``R+17`` is ignored.
A pulse captured at ``R0+2`` re-phases the dividers but starts no window.
After reset the divided clocks keep the phase that the reset release gave them (section 6), and the block waits in WAIT_SYNC for a new pulse.

**CONTROL write against the start of DUMP.**
The enable and gain that the register holds in the first DUMP cycle apply to the whole dump.
A write that the core executes at the edge that ends that cycle applies from the next dump.

**CONTROL bit 5 write against a freeze in WAIT_SYNC.**
The write decides only whether the acknowledge can rise.
A write of 0 at ``W`` with ``eq_frz_ack`` high leaves it high until ``G+1``, and a later freeze in WAIT_SYNC is not acknowledged.
A write of 1 at ``W`` with the freeze flop at 1 and ``eq_frz_ack`` low raises it at ``W+1``.
A write of 0 at ``W`` up to and including ``F`` keeps ``eq_frz_ack`` low, since ``F+1`` sees the new bit. A write of 0 at ``F+1`` or later comes after the acknowledge has risen at ``F+1``, and the acknowledge stays high until ``G+1``.
The ring timing places ``W`` within 3.4 ns (section 7.3), so a write whose window holds ``F`` or ``F+1`` can have either outcome.

**Reset against any request.**
Reset wins. A load, a handshake or a ring request in progress is dropped, and the sequencer restarts in WAIT_SYNC.
CONTROL bit 5 returns to 1, so a freeze that is held through the reset is acknowledged at ``R+30``.
