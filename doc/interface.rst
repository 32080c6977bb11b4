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
                                                  ``IRQ_STATUS`` bit is set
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

Lane ports
----------

Every lane port is registered inside the lane. The north ports are on
``core_clk``.

=====================  =====  =====  ==============================================
port                   dir    width  meaning
=====================  =====  =====  ==============================================
``core_clk``           in     1      core clock, ``scan_clk`` in shift
``core_rst_n``         in     1      synchronous core reset, active low
``coef_we``            in     1      shadow bank write
``coef_addr``          in     6      shadow bank address
``coef_data``          in     32     shadow bank data
``swap``               in     1      copy shadow to active bank
``buf_start``          in     1      pulse: start the read side
``buf_restart``        in     1      pulse: reset both sides of the buffer
``power_shift``        in     4      k of the power average, 4 to 15
``power_avg``          out    16     power average, Q1.15
``cap_rx_i``,          out    16     sample n on edge e(n) + 1
``cap_rx_q``
``cap_tx_i``,          out    16     output n on edge e(n) + 14
``cap_tx_q``
``buf_armed``          out    1      write side out of reset (armed or started)
``buf_started``        out    1      write side started
``buf_ready``          out    1      started and synchronized fill at least 2
``buf_underflow``      out    1      synchronized fill below 1 while reading
``buf_overflow``       out    1      synchronized fill above 13 while reading
``scan_mode``          in     1      test mode
``scan_en``            in     1      shift enable
``scan_in``            in     2      chain inputs
``scan_out``           out    2      chain outputs
``rx_clk``             in     1      forwarded receive clock
``rx_i``, ``rx_q``     in     16     receive sample, on ``rx_clk``
``rx_valid``           in     1      on ``rx_clk``
``tx_clk``             out    1      forwarded transmit clock
``tx_i``, ``tx_q``     out    16     predistorted sample
``tx_valid``           out    1
=====================  =====  =====  ==============================================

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

=======  ================  ====  ========  =================================================
offset   name              type  reset     fields
=======  ================  ====  ========  =================================================
0x000    ID                RO    52445044  constant
0x004    BUILD             RO    see text  [1:0] NUM_TAPS, [7:4] lanes (8)
0x008    CTRL              RW    0x00A00   [0] ARM, [1] SWAP_ON_STROBE, [6:4] CFG_SEL,
                                           [11:8] POWER_SHIFT
0x00C    CMD               WO    0         [0] UPDATE, [1] BUF_RESTART, [2] CAPTURE
0x010    STATUS            RO    see text  [0] UPDATE_BUSY, [1] SWAP_PENDING,
                                           [2] CAPTURE_BUSY, [3] BUF_RUNNING,
                                           [4] BUF_ARMED, [5] CORE_IN_RESET,
                                           [15:8] LANE_STARTED, [23:16] LANE_READY
0x014    BUF_ERROR         W1C   0         [7:0] UNDERFLOW per lane, [15:8] OVERFLOW per lane
0x018    IRQ_STATUS        W1C   0         [0] UPDATE_DONE, [1] CAPTURE_DONE, [2] BUF_ERROR
0x01C    IRQ_ENABLE        RW    0         same bits as IRQ_STATUS
0x020    TRIG_IGNORED      RW    0         [15:0] count, saturates at 65535, any write clears
0x024    CAPTURE_SEL       RW    0         [2:0] antenna
0x030    P_REF0 .. P_REF5  RW    0         [15:0] reference power of configuration c,
                                           at 0x030 + 4c
0x060    POWER_AVG0 .. 7   RO    0         [15:0] live ``power_avg`` of lane a, at 0x060 + 4a
0x080    P_LATCHED0 .. 7   RO    0         [15:0] lane a's power latched by the last
                                           update, at 0x080 + 4a
=======  ================  ====  ========  =================================================

Unlisted bits read as zero and ignore writes.

* CTRL.CFG_SEL selects the configuration of the next update. A write of 6 or 7
  leaves the field unchanged.
* CTRL.POWER_SHIFT is k. A write below 4 stores 4. The lanes use a new value from
  the next sample on.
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
  write that the core side has already issued to its SRAM (four to five
  ``core_clk`` cycles before the reset) has taken effect, although it is
  answered SLVERR.

The slave sees the core reset through a register of its own, so
STATUS.CORE_IN_RESET follows the core reset one ``cfg_clk`` cycle late. A CMD
write is answered one ``cfg_clk`` cycle after the command is taken, so that
the response can say whether the core side took it. An access that the slave
accepts in the last cycle in which it still sees the core reset waits for the
core side and then completes normally.

Requests that meet
------------------

=============================================  ==================================================
case                                           outcome
=============================================  ==================================================
AXI access to a coefficient memory while an    waits until the update ends (its last shadow
update runs                                    write), then completes
AXI access to a capture memory while a         waits until the capture ends, then completes
capture runs
AXI access to a coefficient memory while a     completes at once, the swap keeps waiting
swap waits
read and write offered on one cycle            the write is taken first
trigger while an update runs                   ignored, TRIG_IGNORED counts it
``CMD.UPDATE`` while a swap waits              the waiting swap is cancelled and a new update
                                               starts, not counted
strobe while a swap waits                      the swap is sent, and with CTRL.ARM set the next
                                               update starts on the same strobe
``CMD.UPDATE`` and an armed strobe on one      one update starts, TRIG_IGNORED counts one
cycle with the sequencer idle
``CMD.UPDATE`` and a strobe on one cycle       the swap is sent and one update starts; with
while a swap waits                             CTRL.ARM set, TRIG_IGNORED counts one
TRIG_IGNORED written on the cycle of an        the count restarts from the triggers of that
ignored trigger                                cycle
swap and a shadow write of one lane            never on one cycle, by the sequencer's order
CTRL.CFG_SEL or P_REF written while an         the running update keeps the values latched at
update runs                                    its trigger, the write serves the next update
CTRL.POWER_SHIFT written in traffic            the lanes use it from the next sample on
CAPTURE_SEL written while a capture runs       the capture keeps the antenna latched at its start
``CMD.CAPTURE`` while a capture runs           ignored
``CMD.BUF_RESTART`` while an update or a       both go on, the capture records what the lanes
capture runs                                   then send
high-half write after a low-half write to      {high, staged low} is written to the addressed
another word                                   word
low-half write while an update runs            completes at once, since it only loads the
                                               staging register
=============================================  ==================================================

Resets
------

=====================  ===========================================  ============================================
output or state        ``core_rst_n`` alone                         ``cfg_rst_n`` alone
=====================  ===========================================  ============================================
``txN_i``, ``txN_q``   zero within 20 edges after                   unchanged
                       ``core_rst_n`` falls
``txN_valid``          low within 6 edges after ``core_rst_n``      unchanged
                       falls, stays low until samples flow
``txN_clk``            keeps running                                keeps running
lane buffers           both sides reset, write sides re-armed       unchanged
                       after release, read sides started again
                       once every lane is ready
active banks           identity set                                 unchanged
power averages         zero                                         unchanged
sequencer              idle, a waiting swap is dropped              an update goes on, and the UPDATE_DONE
                                                                    event of an update that ran or waited
                                                                    during the reset is dropped; a waiting swap
                                                                    is sent at once, since SWAP_ON_STROBE
                                                                    reads zero
capture                stopped, the memory keeps what was written   goes on, and its CAPTURE_DONE event is
                                                                    dropped
SRAM contents          kept                                         kept
registers              kept, STATUS and BUF_ERROR show the reset    reset values; lanes take POWER_SHIFT 10;
                       core (BUF_ERROR clears)                      BUF_ERROR clears; P_LATCHED reads zero
                                                                    until the next update latches new values
pending AXI access     completes with SLVERR                        dropped on both sides
AXI ready outputs      unchanged                                    low during reset and until the core side
                                                                    reports that it holds no access
``irq``                follows IRQ_STATUS, which is kept            low (IRQ_ENABLE is zero)
=====================  ===========================================  ============================================

After either reset ends, an access in the first cycle that the slave accepts it
completes as in normal operation. A memory write that the core side had already
taken when ``cfg_rst_n`` asserts can still reach its SRAM, although the slave
sends no response for it.
