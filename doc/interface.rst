Redwing-DPD interface
=====================

This is what is seen at the ports and registers of ``redwing_dpd`` and of its
lane partition ``dpd_lane``. The function behind them is in the specification.
Times are in ``core_clk`` cycles unless stated.

Top ports
---------

=====================  =====  =====  ===========  ==========================================
port                   dir    width  clock        meaning
=====================  =====  =====  ===========  ==========================================
``core_clk``           in     1                   main clock, 1105.92 MHz
``cfg_clk``            in     1                   AXI clock, 552.96 MHz, 2:1 to ``core_clk``
``scan_clk``           in     1                   scan shift clock, 200 MHz
``core_rst_n``         in     1      async        core reset, active low
``cfg_rst_n``          in     1      async        AXI reset, active low
``s_axi_awaddr``       in     16     cfg_clk      write address (bytes)
``s_axi_awvalid``      in     1      cfg_clk
``s_axi_awready``      out    1      cfg_clk
``s_axi_wdata``        in     32     cfg_clk
``s_axi_wstrb``        in     4      cfg_clk      must be all ones
``s_axi_wvalid``       in     1      cfg_clk
``s_axi_wready``       out    1      cfg_clk
``s_axi_bresp``        out    2      cfg_clk      OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out    1      cfg_clk
``s_axi_bready``       in     1      cfg_clk
``s_axi_araddr``       in     16     cfg_clk      read address (bytes)
``s_axi_arvalid``      in     1      cfg_clk
``s_axi_arready``      out    1      cfg_clk
``s_axi_rdata``        out    32     cfg_clk
``s_axi_rresp``        out    2      cfg_clk      OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out    1      cfg_clk
``s_axi_rready``       in     1      cfg_clk
``irq``                out    1      cfg_clk      level, high while any enabled
                                                  ``IRQ_STATUS`` bit is set. It is
                                                  registered and follows
                                                  IRQ_STATUS and IRQ_ENABLE one
                                                  ``cfg_clk`` cycle late.
``frame_strobe``       in     1      core_clk     frame timing, a rising edge is one strobe
``rxN_clk``            in     1                   forwarded receive clock of lane N
``rxN_i``, ``rxN_q``   in     16     rxN_clk      Q1.15 sample
``rxN_valid``          in     1      rxN_clk      sample is valid
``txN_clk``            out    1                   forwarded transmit clock of lane N
``txN_i``, ``txN_q``   out    16     txN_clk      Q1.15 predistorted sample
``txN_valid``          out    1      txN_clk      ``rxN_valid`` of the same sample
``scan_mode``          in     1      static       test mode, selects ``scan_clk``
``scan_en``            in     1      scan_clk     shift enable
``scan_in``            in     18     scan_clk     chain inputs, chains 0 and 1 top,
                                                  2N+2 and 2N+3 lane N
``scan_out``           out    18     scan_clk     chain outputs
=====================  =====  =====  ===========  ==========================================

N is 0 to 7. The receive pins are sampled on the rising edge of ``rxN_clk``,
and are stable from 200 ps before to 200 ps after it. Every transmit transition
falls within 60 ps of the rising edge of ``txN_clk`` at the pins.
``frame_strobe`` arrives 410 ps after ``core_clk`` at most. AXI inputs arrive
990 ps after ``cfg_clk`` at most, and outputs must be captured 900 ps before
the next edge.

The scan chains are stitched after placement. Until then ``scan_out`` is tied
to zero and ``scan_in`` is unused, at the top and in every lane, so an RTL
simulation sees zero on every chain output.

Lane ports
----------

Every functional input of the lane is registered inside it, and every output
but ``tx_clk`` comes from a flop. ``scan_mode`` and ``scan_en`` go straight to
the clock mux, the clock gates and the reset synchronizer.

==========================  =====  =====  ========  ==============================================
port                        dir    width  clock     meaning
==========================  =====  =====  ========  ==============================================
``core_clk``                in     1                core clock, ``scan_clk`` in shift
``core_rst_n``              in     1      core_clk  synchronous core reset, active low
``coef_we``                 in     1      core_clk  shadow bank write
``coef_addr``               in     6      core_clk  shadow bank address
``coef_data``               in     32     core_clk  shadow bank data
``swap``                    in     1      core_clk  pulse: copy shadow to active bank
``buf_start``               in     1      core_clk  pulse: start the read side
``buf_restart``             in     1      core_clk  pulse: reset both sides of the buffer
``power_shift``             in     4      core_clk  k of the power average, 4 to 15
``power_avg``               out    16     core_clk  power average, Q1.15
``cap_rx_i``, ``cap_rx_q``  out    16     core_clk  sample n on edge e(n) + 1
``cap_tx_i``, ``cap_tx_q``  out    16     core_clk  output n on edge e(n) + 14
``buf_armed``               out    1      core_clk  write side out of reset (armed or started)
``buf_started``             out    1      core_clk  write side started
``buf_ready``               out    1      core_clk  started and synchronized fill at least 2
``buf_underflow``           out    1      core_clk  synchronized fill below 1 while reading
                                                    (specification, Elastic buffer)
``buf_overflow``            out    1      core_clk  synchronized fill above 13 while reading
                                                    (specification, Elastic buffer)
``scan_mode``               in     1      static    test mode
``scan_en``                 in     1      core_clk  shift enable
``scan_in``                 in     2      core_clk  chain inputs
``scan_out``                out    2      core_clk  chain outputs
``rx_clk``                  in     1                forwarded receive clock
``rx_i``, ``rx_q``          in     16     rx_clk    receive sample
``rx_valid``                in     1      rx_clk    sample is valid
``tx_clk``                  out    1                forwarded transmit clock, ``core_clk`` through
                                                    a clock gate that is always enabled
``tx_i``, ``tx_q``          out    16     tx_clk    predistorted sample
``tx_valid``                out    1      tx_clk    ``rx_valid`` of the same sample
==========================  =====  =====  ========  ==============================================

Before a read side has started, R holds zero with valid low, so the lane sends
the datapath's result of zeros with ``tx_valid`` low. In an invalid slot the
transmit data are the datapath's result for the zero sample and its history,
which is not zero in general. ``tx_valid`` tells the tile to ignore them.

Address map
-----------

==================  ======================================================
range               target
==================  ======================================================
0x0000 - 0x00FF     registers
0x4000 - 0x7FFF     coefficient memory of antenna a at 0x4000 + 0x800 a,
                    word w at + 8 w, low half at + 0, high half at + 4
0x8000 - 0x8FFF     input capture memory, word k at + 16 k, sample 4k + j
                    at + 16 k + 4 j
0x9000 - 0x9FFF     output capture memory, same layout
other               no target
==================  ======================================================

The two low address bits are ignored.

Registers
---------

=======  ================  ====  ==========  =====  =================================================
offset   name              type  reset       clock  fields
=======  ================  ====  ==========  =====  =================================================
0x000    ID                RO    0x52445044         constant
0x004    BUILD             RO    0x81               [1:0] NUM_TAPS, [7:4] lanes (8)
0x008    CTRL              RW    0xA00       cfg    [0] ARM, [1] SWAP_ON_STROBE, [6:4] CFG_SEL,
                                                    [11:8] POWER_SHIFT
0x00C    CMD               WO    0           cfg    [0] UPDATE, [1] BUF_RESTART, [2] CAPTURE
0x010    STATUS            RO    see text    core   [0] UPDATE_BUSY, [1] SWAP_PENDING,
                                                    [2] CAPTURE_BUSY, [3] BUF_RUNNING,
                                                    [4] BUF_ARMED, [5] CORE_IN_RESET,
                                                    [15:8] LANE_STARTED, [23:16] LANE_READY
0x014    BUF_ERROR         W1C   0           core   [7:0] UNDERFLOW per lane, [15:8] OVERFLOW per lane
0x018    IRQ_STATUS        W1C   0           cfg    [0] UPDATE_DONE, [1] CAPTURE_DONE, [2] BUF_ERROR
0x01C    IRQ_ENABLE        RW    0           cfg    same bits as IRQ_STATUS
0x020    TRIG_IGNORED      RW    0           cfg    [15:0] count, saturates at 65535, any write clears
0x024    CAPTURE_SEL       RW    0           cfg    [2:0] antenna
0x030    P_REF0 .. P_REF5  RW    0           cfg    [15:0] reference power of configuration c,
                                                    at 0x030 + 4c
0x060    POWER_AVG0 .. 7   RO    0           core   [15:0] live ``power_avg`` of lane a, at 0x060 + 4a
0x080    P_LATCHED0 .. 7   RO    0           core   [15:0] lane a's power latched by the last
                                                    update, at 0x080 + 4a
=======  ================  ====  ==========  =====  =================================================

Every register is read and written on ``cfg_clk``. The clock column names the
domain whose flops hold the value. A core value is read straight across the
synchronous 2:1 boundary, and a CMD or BUF_ERROR write reaches the core side as
a pulse of one ``cfg_clk`` cycle, which it takes in the ``core_clk`` cycle that
starts on that ``cfg_clk`` edge. STATUS reads 0x20 while the slave sees the core
domain in reset, and 0x10 once both resets have ended and every write side is
armed.

Unlisted bits read as zero and ignore writes.

* CTRL.CFG_SEL selects the configuration of the next update. A write of 6 or 7
  leaves the field unchanged.
* CTRL.POWER_SHIFT is k. A write below 4 stores 4. A new value reaches the
  lanes' power averages on the third ``core_clk`` edge after the register
  changes.
* CMD bits start commands when written as one. CMD reads as zero.
* STATUS.BUF_ARMED is set when every lane's write side is out of reset.
  STATUS.BUF_RUNNING is set while the read sides run. STATUS.CORE_IN_RESET is set
  while the core domain is held in reset.
* A BUF_ERROR bit is set when its lane reports underflow or overflow, and
  IRQ_STATUS.BUF_ERROR is set with it.

Every access completes with OKAY, except:

* an address with no target (an unlisted register offset included), or a write
  to a read-only register or a capture memory: SLVERR, no effect, reads return
  zero;
* a write whose ``s_axi_wstrb`` is not all ones: SLVERR, no effect;
* a write to CMD, or any memory access, while the core domain is in reset:
  SLVERR, no effect, reads return zero. An access that the core side holds when
  the core reset asserts completes the same way, with one exception: a memory
  write that has reached its SRAM on the first to third ``core_clk`` edge after
  ``core_rst_n`` falls has taken effect, although it may be answered SLVERR.

The slave sees the core reset through a register of its own, so
STATUS.CORE_IN_RESET follows the core reset one ``cfg_clk`` cycle late. An
access that the slave accepts in the last cycle in which it still sees the core
reset waits for the core side and then completes normally.

A CMD write that the slave passes to the core side is answered one
``cfg_clk`` cycle after it starts the command's pulse. The answer comes from a
core register that is loaded on the ``core_clk`` edge that takes the command,
and that records whether the core side was out of reset and locked on that
edge. A command is therefore answered OKAY when the core side took it, and
SLVERR when the core reset dropped it. A dropped command has no effect. A
command that was taken is
answered OKAY even where the core reset stops its update or capture a few
edges later. Such an update has already latched the lane powers,
which P_LATCHED shows, but no UPDATE_DONE or CAPTURE_DONE follows.

The table gives the outcome for each ``core_clk`` edge on which ``core_rst_n``
can meet a command. Edge C is the ``cfg_clk`` edge on which the slave takes the
write and, unless it already sees the core in reset, starts the command's
pulse. The core side takes the command on edge C+1. Edge C+k is the first
``core_clk`` edge after ``core_rst_n`` falls, and the core registers reset on
edge C+k+2. Edges are counted in ``core_clk`` cycles, so C+2 is the next
``cfg_clk`` edge.

=========  ================================  =====================
k          core side                         answer
=========  ================================  =====================
-4         the slave sees the core in        SLVERR on edge C
           reset and passes no command
-3, -2     command dropped                   SLVERR on edge C+2
-1         command dropped                   SLVERR on edge C+2
0 to 4     command taken on edge C+1,        OKAY on edge C+2
           stopped on edge C+k+2
=========  ================================  =====================

An earlier assertion is answered like k = -4, and a later one stops a command
that has run longer. At k = -1 the reset reaches the sequencer on edge C+1, the
edge that takes the command. The sequencer acts on no trigger on an edge that
resets it. Its latch registers, which have no reset, are not loaded, and no
latch event or ignored-trigger count is raised. An UPDATE dropped there
therefore leaves P_LATCHED, and what the next update uses, as they were, so
after a cfg reset P_LATCHED still reads zero, and it is not counted in
TRIG_IGNORED, even while an update runs. A frame strobe that meets that edge
latches and counts nothing either. A CAPTURE or BUF_RESTART dropped there has
no effect. A CAPTURE that is taken writes its first input word on edge C+6, so
one stopped at k = 3 or earlier leaves the capture memories unchanged.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. The last column names the bench
runs (by their ``+test`` name) that create the case.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - case
     - outcome
     - bench runs
   * - AXI access to a coefficient memory while an update runs
     - waits until the update ends (its last shadow write), then completes
     - ``commands``
   * - AXI access to a coefficient memory that the core side issues in the
       cycle in which an update is triggered
     - the access reaches the SRAM first, so the update reads a word that the
       access writes. The core side takes a memory access on edge C + 1, as it
       takes a command, and issues it in the cycle that ends on edge C + 2 if
       its memory is free (C being the edge on which the slave takes the
       access). An update taken on C + 2 therefore reads what the access
       writes, and one taken on C + 1 runs first while the access waits.
     - none
   * - AXI access to a coefficient memory while a swap waits
     - completes at once, the swap keeps waiting
     - ``commands``
   * - low-half write while an update runs
     - completes at once, since it only loads the staging register
     - ``commands``
   * - high-half write after a low-half write to another word
     - {high, staged low} is written to the addressed word
     - ``memory``
   * - swap and a shadow write of one lane
     - never on one cycle, by the sequencer's order
     - ``workload``
   * - AXI access to a capture memory while a capture runs
     - waits until the capture ends, then completes
     - ``memory``
   * - AXI read of a capture memory that the core side issues in the cycle in
       which a capture starts
     - the read reaches the SRAM first and returns the word from before the
       capture
     - none
   * - read and write offered on one cycle
     - the write is taken first. A write counts as offered only with
       ``s_axi_awvalid`` and ``s_axi_wvalid`` both high, so an address without
       its data lets the read go first.
     - ``memory``
   * - access offered while a memory access waits for an update or a capture
     - not accepted until the waiting access has completed, because the slave
       serves one access at a time, so register accesses wait as well
     - none
   * - access offered while a response waits for ``s_axi_bready`` or
       ``s_axi_rready``
     - not accepted until that response's handshake, because the slave serves
       one access at a time. The response holds its valid and its payload
       until the handshake.
     - ``memory``
   * - ``CMD.UPDATE`` while an update runs
     - ignored, TRIG_IGNORED counts it
     - ``commands``
   * - armed strobe while an update runs
     - ignored, TRIG_IGNORED counts it. With SWAP_ON_STROBE set, the update's
       swap waits for a later strobe.
     - none
   * - ``CMD.UPDATE`` while a swap waits
     - the waiting swap is cancelled and a new update starts, not counted
     - ``commands``
   * - strobe while a swap waits
     - the swap is sent, and with CTRL.ARM set the next update starts on the
       same strobe
     - ``workload`` (ARM set), ``commands``, ``drift``, ``power``, ``restart``,
       ``weighting`` (ARM clear)
   * - ``CMD.UPDATE`` and an armed strobe on one cycle with the sequencer idle
     - one update starts, TRIG_IGNORED counts one
     - ``commands``
   * - ``CMD.UPDATE`` and a strobe on one cycle while a swap waits
     - the swap is sent and one update starts; with CTRL.ARM set, TRIG_IGNORED
       counts one
     - none
   * - TRIG_IGNORED written on the cycle of an ignored trigger
     - the count restarts from the triggers ignored on edges C - 2 and C - 1,
       C being the edge on which the slave takes the write
     - none
   * - CTRL.SWAP_ON_STROBE cleared while a swap waits
     - the swap is sent at once
     - ``commands``
   * - CTRL.SWAP_ON_STROBE written while an update runs
     - the value held in the cycle of the last shadow write decides whether the
       swap is sent at once or waits for a strobe
     - none
   * - CTRL.CFG_SEL or P_REF written while an update runs
     - the running update keeps the values latched at its trigger, the write
       serves the next update
     - ``commands``, ``power``
   * - CTRL or P_REF written as an armed strobe arrives
     - the strobe and its update use the values held in the strobe's
       ``core_clk`` cycle, which include a write that lands on the edge
       starting that cycle
     - none
   * - CTRL.POWER_SHIFT written in traffic
     - the lanes use it from the third ``core_clk`` edge after the change
     - ``power``
   * - CAPTURE_SEL written while a capture runs
     - the capture keeps the antenna latched at its start
     - ``memory``
   * - ``CMD.CAPTURE`` while a capture runs
     - ignored
     - ``memory``
   * - ``CMD.CAPTURE`` while the read sides are stopped (STATUS.BUF_RUNNING
       clear)
     - ignored, and no CAPTURE_DONE follows
     - none
   * - ``CMD.CAPTURE`` while an update runs
     - both run in either order, since they share no memory
     - ``restart``
   * - ``CMD.UPDATE`` while a capture runs
     - both run in either order, since they share no memory
     - none
   * - ``CMD.BUF_RESTART`` while an update or a capture runs
     - both go on, the capture records what the lanes then send
     - ``restart``
   * - ``CMD.BUF_RESTART`` while the read sides wait to start
     - the restart begins again, and the read sides start once every lane is
       ready after it
     - none
   * - CMD written with several bits set
     - each command acts as if written alone in that cycle. With BUF_RESTART
       and CAPTURE together, the capture starts if the read sides were running,
       and it records the restart.
     - none
   * - IRQ_STATUS bit cleared in the cycle in which its event arrives
     - the bit stays set
     - none
   * - BUF_ERROR bit cleared while its lane still reports the error
     - the bit stays set, and no new BUF_ERROR event is raised
     - none
   * - ``core_rst_n`` in traffic
     - as in the Resets table
     - ``core_reset``
   * - CMD write or memory access while the core domain is in reset
     - SLVERR, no effect, reads return zero
     - ``core_reset``
   * - ``core_rst_n`` while an AXI memory access waits for the core side
     - SLVERR, with zero read data
     - ``core_reset``
   * - ``core_rst_n`` as the core side takes a CMD write
     - as described under Registers, for each edge from k = -4 to 4
     - ``command_reset``
   * - ``core_rst_n`` as the core side takes a coefficient write
     - as described under Registers
     - none
   * - ``core_rst_n`` while an update runs or a swap waits
     - the update stops, no swap and no UPDATE_DONE follow, and the lanes
       return to the identity set. A swap that has left the sequencer before
       its reset arrives counts as sent and sets UPDATE_DONE. That is a swap
       whose strobe the input register first holds four or more edges before
       the core registers reset. The lanes' reset, up to two edges later,
       still returns them to the identity set.
     - ``core_reset``, ``command_reset``
   * - ``core_rst_n`` while a capture runs
     - the capture stops, the words written before the reset are kept, and
       no CAPTURE_DONE follows
     - ``core_reset``
   * - ``rxN_valid`` high through the release of ``core_rst_n``
     - no lane starts, and STATUS.LANE_STARTED stays zero until ``rxN_valid``
       has been low
     - ``core_reset``
   * - ``frame_strobe`` high through the release of ``core_rst_n``
     - no trigger until the strobe has been low
     - none
   * - access offered in the first cycles after ``core_rst_n`` releases
     - as described under Registers and after the Resets table
     - ``core_reset``
   * - ``cfg_rst_n`` in traffic
     - as in the Resets table
     - ``cfg_reset``
   * - ``cfg_rst_n`` while a swap waits
     - the swap is sent at once
     - ``cfg_reset``
   * - ``cfg_rst_n`` while an update runs
     - the update goes on, and its UPDATE_DONE is dropped
     - ``cfg_reset``
   * - ``cfg_rst_n`` while a capture runs
     - the capture goes on, and its CAPTURE_DONE is dropped
     - ``cfg_reset``
   * - ``cfg_rst_n`` while an AXI read waits for the core side
     - dropped, no response
     - ``cfg_reset``
   * - ``cfg_rst_n`` while the core side holds an AXI write
     - a write that waits for an update or a capture is dropped once the core
       side sees the cfg reset, a few ``core_clk`` cycles after ``cfg_rst_n``
       falls, and only a write issued to its SRAM before that takes effect. No
       response is sent.
     - none
   * - access offered in the first cycles after ``cfg_rst_n`` releases
     - ready stays low until the core side is idle, then the access completes
       normally
     - ``cfg_reset``
   * - ``CMD.BUF_RESTART`` while the read sides run
     - every lane's buffer restarts as after a core reset, and the read sides
       start together. The banks, the power averages and the sequencer go on.
     - ``restart``, ``errors``

No bench run creates the following cases, so the bench checks none of these
outcomes:

* a coefficient access or a capture read issued in the cycle in which an
  update or a capture starts,
* an access offered behind a waiting memory access,
* an armed strobe while an update runs,
* ``CMD.UPDATE`` and a strobe on one cycle while a swap waits,
* TRIG_IGNORED written in the cycle of an ignored trigger,
* CTRL.SWAP_ON_STROBE written while an update runs,
* CTRL or P_REF written as an armed strobe arrives,
* ``CMD.CAPTURE`` with the read sides stopped, and ``CMD.UPDATE`` while a
  capture runs,
* ``CMD.BUF_RESTART`` while the read sides wait to start,
* a CMD write with several bits set,
* an IRQ_STATUS clear that meets its event, and a BUF_ERROR clear while the
  lane still reports the error,
* ``core_rst_n`` as the core side takes a coefficient write,
* ``frame_strobe`` high through the release of ``core_rst_n``,
* ``cfg_rst_n`` while the core side holds an AXI write.

Resets
------

============================  ===========================================  ============================================
output or state               ``core_rst_n`` alone                         ``cfg_rst_n`` alone
============================  ===========================================  ============================================
``txN_i``, ``txN_q``          zero within 20 edges after                   unchanged
                              ``core_rst_n`` falls
``txN_valid``                 low within 6 edges after ``core_rst_n``      unchanged
                              falls, stays low until samples flow
``txN_clk``                   keeps running                                keeps running
lane buffers                  both sides reset, write sides re-armed       unchanged
                              after release, read sides started again
                              once every lane is ready
active banks                  identity set                                 unchanged
power averages                zero                                         unchanged
sequencer                     idle, a waiting swap is dropped              an update goes on, and the UPDATE_DONE
                                                                           event of an update that ran or waited
                                                                           during the reset is dropped; a waiting swap
                                                                           is sent at once, since SWAP_ON_STROBE
                                                                           reads zero
capture                       stopped, the memory keeps what was written   goes on, and its CAPTURE_DONE event is
                                                                           dropped
SRAM contents                 kept                                         kept
registers                     kept, STATUS and BUF_ERROR show the reset    reset values; lanes take POWER_SHIFT 10;
                              core (BUF_ERROR clears)                      BUF_ERROR clears; P_LATCHED reads zero
                                                                           until the next update latches new values
coefficient staging register  kept                                         zero
pending AXI access            completes with SLVERR                        dropped on both sides
AXI ready outputs             unchanged while the slave sees the reset,    low during reset and until the core side
                              then low until the core side has locked      reports that it holds no access
                              to ``cfg_clk`` again
``irq``                       follows IRQ_STATUS, which is kept            low (IRQ_ENABLE is zero)
============================  ===========================================  ============================================

A lane has no reset of its own. Its ``core_rst_n`` is the top's core reset
through one flop, and ``buf_restart`` resets only its buffer. ``CMD.BUF_RESTART``
restarts the buffers of all eight lanes together, never one lane alone.

After either reset ends, an access in the first cycle that the slave accepts it
completes as in normal operation. A memory write that waits for an update or a
capture is dropped once the core side sees the cfg reset, a few ``core_clk``
cycles after ``cfg_rst_n`` falls, and only a write issued to its SRAM before
that takes effect. The slave sends no response in either case.
