Integration notes
=================

Redwing-DPD sits between the transmit front end, which sends crest-reduced
samples on eight forwarded clocks, and the converter tile, which abuts its whole
south edge. AXI4-Lite and the clocks enter on the north edge and the frame
strobe on the west edge. Figures below name their run in the run table. The
current top is release 2.2, run 36: both levels built from the RTL, which
answers a CMD write dropped by the core reset with SLVERR (see Software),
with spare cells in both levels. Figures that run 36 did not measure again
keep the name of the run that did, and describe an earlier layout.

Clocks
------

==============  ===========  ==============================  ==============================================
clock           frequency    source                          relation
==============  ===========  ==============================  ==============================================
``core_clk``    1105.92 MHz  SoC clock generator             the block's main clock
``cfg_clk``     552.96 MHz   the same generator              synchronous to ``core_clk``, 2:1, edge-aligned
``rxN_clk``     1105.92 MHz  transmit front end, one a lane  frequency-locked to ``core_clk``, phase
                                                             unknown, asynchronous
``txN_clk``     1105.92 MHz  ``core_clk`` through a clock    synchronous to ``core_clk``, forwarded with
                             gate in lane N                  lane N's data
``scan_clk``    200 MHz      tester                          scan shift only, in place of the others
                                                             while ``scan_mode`` is high
==============  ===========  ==============================  ==============================================

The constraints use periods of 904.22 ps, 1808.44 ps and 5 ns, with 30 ps setup
and 8 ps hold uncertainty on every clock. The SoC must guarantee the following.

* ``core_clk`` and ``cfg_clk`` come from one generator, with ``cfg_clk`` rising
  on every other ``core_clk`` rising edge. The block times every path between
  them as synchronous at the ``core_clk`` period, with the two edges aligned at
  the pins. Skew and jitter between the two pins must fit in the uncertainty
  above.
* ``rxN_clk`` is frequency-locked to ``core_clk`` by the radio's reference. Its
  phase is free, differs from lane to lane and may drift slowly. A drift of
  up to five samples raises nothing. A drift of six to eight samples empties
  or fills the buffer and raises ``BUF_ERROR``, by seven samples with
  ``rxN_clk`` slow and by eight with it fast.
* ``core_clk`` runs while ``core_rst_n`` is low and ``cfg_clk`` while
  ``cfg_rst_n`` is low. Each ``rxN_clk`` must run while ``core_rst_n`` is
  low, since its lane's write side resets only on its edges. Until then
  ``STATUS.BUF_ARMED`` stays clear, and the lane's ``LANE_STARTED`` and
  ``LANE_READY`` bits, and the common start, are undefined.
* ``scan_clk`` is used only in a scan test (see Scan).

The other ports are timed against these clocks as follows.

====================  ==============  ===================================================
ports                 clock           at the pins
====================  ==============  ===================================================
AXI4-Lite inputs      ``cfg_clk``     arrive at most 990 ps after the edge
AXI4-Lite outputs,    ``cfg_clk``     leave 900 ps for the SoC before the next edge
``irq``
``frame_strobe``      ``core_clk``    arrives at most 410 ps after the edge
``rxN_*``             ``rxN_clk``     stable 200 ps before and after each rising edge
``txN_*``             ``txN_clk``     every transition within 60 ps of each rising edge
scan ports in shift   ``scan_clk``    2.5 ns each way
====================  ==============  ===================================================

The AXI4-Lite, frame strobe and scan delays are counted from the clock at the
block's own registers (the register nearest their mean arrival), so the SoC's
registers on these interfaces should be clocked at that arrival. In run 27 the
mean over the top's registers, as the flat session takes it for the port
budgets, is 509.8 ps for ``core_clk`` and 517.2 ps for ``cfg_clk`` at SS, 319.3
and 318.4 ps at FF. The receive and transmit windows are taken at the pins,
against the forwarded clocks.

Forwarded clocks
----------------

Each lane forwards ``txN_clk`` from ``core_clk`` through a clock gate that is
always enabled. The gate is moved to the clock leaf that drives most of the
lane's SLVT launch flops, and the launch flops sit within 5 um of their pins.

* Every transition of ``txN_i``, ``txN_q`` and ``txN_valid`` falls within 60 ps
  of the rising edge of ``txN_clk`` at the pins. We hold data minus clock
  between -52 and +30 ps, which is the 60 ps less 8 ps of hold and 30 ps of
  setup uncertainty.
* The data are therefore stable for at least 784 ps of each 904.22 ps period,
  from 60 ps after one rising edge to 60 ps before the next. The converter tile
  centres its own sampling in that interval, with a delay of its own. Only the
  rising edge of ``txN_clk`` is timed. Its duty cycle follows ``core_clk``
  through the gate and the output buffer and is not checked.
* Each lane must be sampled with its own ``txN_clk``. The forwarded clocks
  leave the pins 517.6 to 528.0 ps after ``core_clk`` at SS and 328.4 to
  347.0 ps at FF (run 36), so they are not aligned with each other to better
  than about 19 ps. The samples themselves are aligned, because the latency
  from a lane's buffer output to its pins is 14 ``core_clk`` cycles on every
  lane.
* On the receive side data and valid must be stable from 200 ps before to
  200 ps after each rising edge of ``rxN_clk`` at the pins. The capture flops
  use less. In run 36 the margins are 162.1 ps of setup and 130.1 ps of hold
  at SS, so the flops need the data from 37.9 ps before to 69.9 ps after the
  edge.

The per-lane figures at both corners are in Transmit and receive windows.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` assert asynchronously and are released
through a reset synchronizer in their own domain, followed by two plain flops.
The SoC need not synchronize them. The domain's reset line falls on the second
edge after the pin falls and rises on the fourth edge after the pin rises. The
lanes take the core reset through one more flop.

* ``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles with
  ``core_clk`` running.
* ``cfg_rst_n`` must be held low for at least two ``cfg_clk`` cycles with
  ``cfg_clk`` running.
* No order is required. Either reset may be asserted alone in traffic, and
  both may be released together at power-on, as the bench does (runs
  ``core_reset`` and ``cfg_reset`` for each alone).

The table gives what each reset alone does to traffic. The interface
specification (Resets) has the full list.

=========================  ==========================================  =====================================
output or state            ``core_rst_n`` alone                        ``cfg_rst_n`` alone
=========================  ==========================================  =====================================
``txN_i``, ``txN_q``       zero within 20 edges after the pin falls    unchanged
``txN_valid``              low within 6 edges, low until samples flow  unchanged
``txN_clk``                keeps running                               keeps running
lane buffers               both sides reset, started again once every  unchanged
                           lane is ready
active banks, power        identity set, zero                          unchanged
averages
sequencer                  idle, a waiting swap is dropped             an update goes on without its
                                                                       UPDATE_DONE, a waiting swap is sent
capture                    stopped, written words kept                 goes on without its CAPTURE_DONE
SRAM contents              kept                                        kept
registers                  kept, BUF_ERROR clears                      reset values, lanes take
                                                                       POWER_SHIFT 10
pending AXI access         completes with SLVERR                       dropped, no response
AXI ready outputs          unchanged                                   low in reset and until the core
                                                                       side holds no access
=========================  ==========================================  =====================================

After a reset the front end must follow one rule, since each lane's write side
leaves reset on its own ``rxN_clk`` edge.

* The front end holds ``rx_valid`` low on all eight lanes from the start of a
  core reset or a buffer restart until ``STATUS.BUF_ARMED`` reads one. The
  lanes then start on the first sample with ``rx_valid`` high, which must come
  on the same ``rx_clk`` cycle on every lane.
* If ``rx_valid`` stays high through the release, the lanes do not start, and
  ``STATUS.LANE_STARTED`` stays zero until ``rx_valid`` has been low.
* A ``frame_strobe`` that is high through the release of ``core_rst_n`` gives
  no trigger until it has been low.

STATUS reads 0x20 while the slave sees the core domain in reset and 0x10 once
both resets have ended and every write side is armed. The slave sees the core
reset one ``cfg_clk`` cycle late. An access that it accepts in the first cycle
after either reset ends completes as in normal operation.

Software
--------

A typical start:

1. Write the coefficient memories (low half, then high half of each word) and
   the thresholds in words 254 and 255 of each antenna.
2. Write ``P_REF0`` to ``P_REF5``, then ``CTRL`` with the configuration,
   ``POWER_SHIFT`` and, if updates follow the frame strobe, ``ARM`` and
   ``SWAP_ON_STROBE``.
3. Write ``CMD.UPDATE`` for a first update, or wait for the next strobe.
   ``IRQ_STATUS.UPDATE_DONE`` follows every swap.

Every write must have all four byte strobes set. A partial write is answered
SLVERR and has no effect. The slave serves one access at a time, and an access
to a memory waits while an update or a capture uses it.

Software must not rely on the order of two triggers that meet while an update
runs. The second is counted in ``TRIG_IGNORED`` and dropped. A buffer error is
cleared with ``CMD.BUF_RESTART``, after which the front end must hold
``rx_valid`` low again until ``STATUS.BUF_ARMED``.

A CMD write is answered OKAY when the core side took the command and SLVERR
when the core reset dropped it, so software that resets the core domain writes
a command again if it was answered SLVERR. A command that was taken can still
be stopped by the reset a few edges later, which its missing done event shows.
Release 1.1 (commit ``c4af62c``) answered OKAY for a command dropped in the
``cfg_clk`` cycle in which the reset reached the core, and software for it
reads ``STATUS.CORE_IN_RESET`` after a core reset.

Physical
--------

The die is 611.784 x 203.850 um. The table gives the pin sides of run 19.

==========  =====  =====  ==============================================================
edge        pins   layer  ports
==========  =====  =====  ==============================================================
south       544    M5     ``rxN_*``, ``rxN_clk``, ``txN_*``, ``txN_clk`` of all lanes
north       120    M5     AXI4-Lite, ``irq``, ``core_clk``, ``cfg_clk``, ``scan_clk``,
                          ``core_rst_n``, ``cfg_rst_n``
west        1      M4     ``frame_strobe``
east        38     M4     ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
==========  =====  =====  ==============================================================

* The south edge pin order is fixed by the converter tile: rx0, tx0, rx1, tx1
  and so on from the west, each lane's 34 pins as I[0] to I[15], the forwarded
  clock, Q[0] to Q[15] and valid. The pins stand 1.008 um apart, and the lanes
  repeat every 77.184 um. In run 19 ``rx0_i[0]`` is at x = 2.652 um and
  ``tx7_valid`` at x = 609.132 um.
* Signals route to M7 at the top and to M6 in the lanes. M8 and M9 carry power
  only.
* The supply is taken from bumps at a 50 um pitch in each direction on M9, in
  rows 50 um apart, with VDD and VSS alternating every 25 um along a row and
  from row to row (``signoff/redwing_dpd.bumps.toml``). The die holds four
  rows, with 48 VDD and 46 VSS bumps. Each bump is a 16 um pad over an M9
  strap of its rail.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add.

=====================  ======  ======================================  =====  ========
level                  share   measured                                run    note
=====================  ======  ======================================  =====  ========
lane alone             0.5%    VDD 0.34%, VSS 0.33%                    34
top with its lanes     2.5%    VDD 2.48% (17.3 mV, east end of lane    34     estimate
                               7), VSS 2.22% (15.5 mV, in lane 4)
=====================  ======  ======================================  =====  ========

The top's figure is solved over the whole die with the lanes' currents in it,
so it already holds each lane's own drop. It takes the bumps as ideal
supplies, so the SoC's bumps and package come on top of it. It is an estimate
because the SRAMs' power is only what their typical-only model and the
specification's 3 mW per 256x64 and 5 mW per 256x128 macro give.

Power
-----

Sign-off reads power at TT on the bench's ``workload`` run (4,043.6 ns,
837.1 nJ, run 27), with activity from a simulation without cell delays, so glitch
power is left out.

===========================================  =============  =====  =========
part                                         power at TT    run    note
===========================================  =============  =====  =========
block on the workload                        207.0 mW       27     estimate
eight lanes, each by its own run             133.6 mW       27     8 x 16.70
ten SRAMs                                    about 65 mW    27     estimate
top's own cells (clock, sequential,          8.4 mW         27
combinational)
===========================================  =============  =====  =========

The SRAM figure is what sign-off counts in hard macros (198.6 mW) less the
lanes. It rests on the SRAMs' typical-only model, so the total is an estimate.

Scan
----

The block has two modes, functional and scan shift. ``scan_mode`` is static.
It is low in functional operation and high through a whole scan test, where it
selects ``scan_clk`` at every clock root (``core_clk``, ``cfg_clk`` and each
lane's ``rx_clk``) and holds the reset synchronizers released. ``scan_en`` is
high to shift.

==================  =====  =====  ===========  ==========================================
port                dir    width  clock        use
==================  =====  =====  ===========  ==========================================
``scan_clk``        in     1                   200 MHz, north edge
``scan_mode``       in     1      static       test mode, clock muxes and reset
                                               synchronizers
``scan_en``         in     1      scan_clk     shift enable
``scan_in``         in     18     scan_clk     chains 0 and 1 top, 2N+2 and 2N+3 lane N
``scan_out``        out    18     scan_clk     chain outputs
==================  =====  =====  ===========  ==========================================

The chains below were stitched in run 09, and the final netlists keep them.

==========  ============  =====================  ======  =============
level       chain         domains                flops   lockup latch
==========  ============  =====================  ======  =============
lane N      2N+2          ``rx_clk``,            1,457   one
                          ``core_clk``
lane N      2N+3          ``core_clk``           1,456   none
top         0             ``cfg_clk``,           1,158   one
                          ``core_clk``
top         1             ``core_clk``           1,157   none
==========  ============  =====================  ======  =============

* The smaller domain comes first in each chain (``rx_clk`` in the lane,
  ``cfg_clk`` at the top). A lockup latch on the launching flop's clock sits
  where the chain changes domain (DLLx1 in the lane, DLLx3 at the top in
  run 19).
* The final netlists hold 2,913 scan flops a lane and 2,316 at the top
  (run 31), 25,620 in all. The flops left out are the synchronizers, 18 a
  lane and 8 at the top, and the spare flops, 40 a lane and 20 at the top,
  whose clock and data stay tied until a metal-only change wires one in.
* A full load takes 1,457 ``scan_clk`` cycles, the longest chain. Our shift
  simulation passed a marker and an alternating pattern through all 18 chains
  of the final netlists in 1,496 cycles (run 31).
* In shift, the scan ports are timed at ``scan_clk`` with 2.5 ns outside the
  block each way. In run 28 shift mode has +1,777.8 ps of setup at SS and
  +2.4 ps of hold at FF in sign-off (+3.4 ps in release 1.1).
* ``scan_en`` is driven on ``scan_clk`` and must be stable for at least one
  ``scan_clk`` period (5 ns) before a capture edge. It must be low in
  functional operation.
* The clock muxes are plain multiplexers, so ``scan_mode`` may change only
  while the clocks they select between are stopped. Both resets must be applied
  after a scan test, since the chains leave every register with test data.
* ``scan_out`` follows the last flop of each chain in functional operation, and
  the SoC does not read it outside a scan test. In an RTL simulation the
  chains are not yet stitched, and every ``scan_out`` bit is zero.

Timing views
------------

The top is timed with the lane's timing views, one Liberty file each for SS,
TT and FF, written from the routed lane with its extracted parasitics. A view
holds the lane's own ``core_clk`` tree inside each arc, so each data arc and
the forwarded clock's arc start at the lane's ``core_clk`` pin. The top's
5% derates then act on both whole arcs, and no common path is credited (the
specification, Forwarded clock). With centred data the data arcs are about
250 ps at SS and the clock arc about 261 ps, which takes about 26 ps off each
side of the 82 ps window.

* In run 19 the clock arc was about 285 ps, and data minus clock on the view
  was -34.5 to -23.6 ps before derates, so the top's sign-off read output
  hold -9.1 ps at SS. Run 20's lane centres the data, and in runs 24 and 27 the view
  leaves 6.6 ps of hold and 12.0 ps of setup at SS on every lane, and flat
  timing, which sees the common path, 13.8 and 21.2 ps.
* OpenSTA passes no rising edge through a clock gate whose enable is tied
  high. The view is written with that enable declared unknown, and the two edge
  arcs that result are joined into one positive unate combinational arc from
  ``core_clk`` to ``tx_clk`` (record 16).
* The view gives the lane's pins no transition limit, so the top's constraints
  apply the library's 320 ps to every pin.
* The view does not show the lane's ``rx_clk`` multiplexer. The top's shift
  constraints therefore hold the receive clocks still.
* The mean clock latency of the lane's registers is written beside the views,
  read at SS with 70 ps of slew at the pin, and the top's clock stages are
  balanced to it. It counts the receive flops too, which take ``rx_clk``, so
  it is about 16 ps short of the lanes' ``core_clk`` registers in flat timing
  (run 22). A second file gives the mean latency of the ``core_clk`` registers
  alone at pin slews of 40 to 200 ps, and the top's ECO rounds trim its clock
  branches to each lane pin's arrival plus that latency at the pin's slew.
* The kit's extraction rules hold one RC corner, so the parasitics are the
  same at every corner (78.54 pF of wire at SS, TT and FF in run 27).
* Sign-off sees each lane as a hardened block. Its timing reads the views as
  given, its port buffer check sees no cell behind the 536 receive and
  transmit ports, and LVS traces the top's wires to the lanes' pins without
  looking inside. The lane's own sign-off covers its inside (runs 20, 24
  and 27).

Flat timing of both final netlists, with each lane's parasitics loaded eight
times, stands beside the views and gives the window table below. It declares
the forwarded clock gates' enables unknown in functional mode, and each clock
gate's SE in shift mode, so that every clock reaches its registers.

Transmit and receive windows
----------------------------

Flat timing of both final netlists in run 36, at SS
and FF in functional mode. All figures are in ps. ``tx min`` and ``tx max``
are data minus clock at the pins against -52 to +30 ps. ``rx setup`` and
``rx hold`` are the capture flops' margins against the 200 ps window either
side of the ``rxN_clk`` edge. ``txN_clk`` is the forwarded clock's latency
from the ``core_clk`` pin.

====  ======  ========  ========  ===========  ===========  ===========  ======
lane  corner  tx min    tx max    ``txN_clk``  rx setup     rx hold      result
====  ======  ========  ========  ===========  ===========  ===========  ======
0     SS        -35.94     +8.66  517.63       162.07       130.13       pass
1     SS        -35.94     +8.66  524.13       162.06       130.13       pass
2     SS        -35.94     +8.66  522.45       162.07       130.13       pass
3     SS        -35.94     +8.66  522.71       162.07       130.13       pass
4     SS        -35.94     +8.66  519.88       162.07       130.13       pass
5     SS        -35.94     +8.66  519.38       162.07       130.13       pass
6     SS        -35.94     +8.66  526.08       162.07       130.13       pass
7     SS        -35.94     +8.66  527.98       162.07       130.13       pass
0     FF        -19.02     +8.47  341.26       174.06       149.27       pass
1     FF        -19.02     +8.47  347.02       174.06       149.27       pass
2     FF        -19.02     +8.47  345.81       174.06       149.27       pass
3     FF        -19.02     +8.47  346.10       174.06       149.27       pass
4     FF        -19.02     +8.47  328.86       174.06       149.27       pass
5     FF        -19.02     +8.47  328.42       174.06       149.27       pass
6     FF        -19.02     +8.47  333.52       174.06       149.26       pass
7     FF        -19.02     +8.47  335.42       174.06       149.27       pass
====  ======  ========  ========  ===========  ===========  ===========  ======

The window figures are the same on every lane, because each is measured from
the lane's own ``core_clk`` pin inside one hardened block. Only the forwarded
clock's latency differs, by the top's trunk.

The same table with each lane as its timing view, timed as the top's sign-off
times it (run 31), is narrower on the transmit side by the view's pessimism:

====  ======  ========  ========  ===========  ===========  ===========  ======
lane  corner  tx min    tx max    ``txN_clk``  rx setup     rx hold      result
====  ======  ========  ========  ===========  ===========  ===========  ======
0     SS        -46.31    +18.20  500.78       171.46       145.93       pass
1     SS        -46.31    +18.20  508.45       171.46       145.93       pass
2     SS        -46.31    +18.20  510.46       171.46       145.93       pass
3     SS        -46.31    +18.20  511.27       171.46       145.93       pass
4     SS        -46.31    +18.20  529.00       171.46       145.94       pass
5     SS        -46.31    +18.20  529.76       171.46       145.93       pass
6     SS        -46.31    +18.20  521.04       171.47       145.93       pass
7     SS        -46.31    +18.20  519.25       171.46       145.93       pass
0     FF        -25.35    +16.07  325.54       178.44       156.82       pass
1     FF        -25.35    +16.07  333.17       178.44       156.82       pass
2     FF        -25.35    +16.07  334.08       178.44       156.82       pass
3     FF        -25.35    +16.07  334.88       178.44       156.82       pass
4     FF        -25.35    +16.07  351.08       178.44       156.82       pass
5     FF        -25.35    +16.07  351.82       178.44       156.82       pass
6     FF        -25.35    +16.07  343.93       178.44       156.82       pass
7     FF        -25.35    +16.07  342.20       178.44       156.82       pass
====  ======  ========  ========  ===========  ===========  ===========  ======

``make signoff`` runs both tables at SS and FF, and they fail when any lane
misses either window, or when a forwarded clock has no latency at its pin.
In run 19 the view's table read -61.06 to +3.61 ps at SS and failed, as the
sign-off's -9.1 ps of output hold did; run 20's lane centres its data on the
window (Timing views).

Known limits
------------

The block is not signed off. The lane's sign-off passes (run 36). The top's
sign-off (run 36) passes every check but the port buffer item, which cannot
see into the lanes and stands among the pending sign-off items as a fault of
the tool. The project's own check through both netlists finds one buffer at
each of the 686 switching ports. The block's ``core_clk`` skew over every
sink, the SRAM clock pins included, misses its 100 ps (119.0 ps at SS,
run 36) and stands among the pending items too. The SRAM pins lead the
registers by 60 ps because the capture SRAMs' read nets are unbuffered, and a
30 ps lead missed setup on them (run 37).

In run 24, release 1.0, two of our own clock figures missed at FF:
``cfg_clk`` was 41.9 ps ahead of ``core_clk``'s mean against 30 ps, and
``u_capture_out_ram``'s clock pin 33.4 ps after its aim. The trees were
balanced at SS alone, and the delay buffers that make up the ``cfg_clk``
path and the SRAM lead keep less of their delay at FF than the trunk's wires
and the lanes' trees do. Since run 26 the top's ECO balances each branch
between the corners, and in run 28 ``cfg_clk`` is +18.6 ps at SS and
-10.2 ps at FF, and the SRAM pins lie within 21.1 ps of their aim at both,
so their lead is up to 81 ps at SS. Every path between the two clocks and
through the SRAMs is timed with the real arrivals.

The capture SRAMs stand at the band's ends and took the capture registers with
them, which costs the capture paths' timing. A clock branch of their own is the
fix proposed (design review, R19), not made.

Known weaknesses that no check catches yet:

* The flow leaves the transmit ports out of repair after the clock tree,
  since OpenSTA passes no rising edge through the forwarded clock's gate. The
  windows are judged by sign-off on the view and by flat timing only.
* The transmit launch flops hang on several leaves of the lane's tree, and
  only the gate is moved next to them. The spread of data minus clock is
  measured after every run, not held by the flow (design review, R22).
* The ECO rounds time the nets they create on the wire load model within a
  round, and the extraction after each round judges them.
* The clock tree and global route stages balance the top to the lane's
  latency over all its registers, receive flops included, which is about
  16 ps short of its ``core_clk`` registers. The ECO trim makes up the
  difference on the extraction.
* Synthesis merges the lane's replicated segment-select registers into one
  copy a tap, which ``keep`` does not stop. The select stage has 509 ps to
  spare.
* The SRAMs have a typical-only timing and power model. Their cell delays get
  twice the derate, every path through them is an estimate, and so are the
  block's power and IR drop.
* The kit's SRAM simulation model ORs a write into the old word. A SoC
  simulation must use overwriting models, as the bench does.
* Scan capture is not timed as a mode of its own, and equivalence is proved
  only with ``scan_en`` low.
* The elastic buffer's read does not look at the synchronized write pointer.
  Its entries are stable only while the drift stays inside the flags' band,
  so sign-off lists that crossing on its reason and does not verify it. Past
  the band a sample can be taken while it changes, and BUF_ERROR reports it.
* DRC ran on 261 of the die's 1,302 windows, and 109,612 markers lie in 19
  rules that stock blocks break too (run 27). ASAP7 has no LVS deck, so LVS
  traces metal to the cells' pins and extracts no device.

Behaviour at the ports that software must allow for, from the interface
specification (Registers and Requests that meet):

* A CMD write that the core side took is answered OKAY even when the core
  reset stops its update or capture a few edges later (see Software).
* A memory write that reaches its SRAM on the first to third ``core_clk`` edge
  after ``core_rst_n`` falls has taken effect, although it may be answered
  SLVERR.
* A memory write that waits for an update or a capture is dropped once the
  core side sees the cfg reset, a few ``core_clk`` cycles after ``cfg_rst_n``
  falls, and only a write issued to its SRAM before that takes effect. No
  response is sent.
* A coefficient access issued in the cycle in which an update is triggered
  reaches the SRAM first, so the update reads a word that the access writes. A
  capture read issued as a capture starts returns the word from before it.
* The cases that no bench run creates, listed at the end of the interface
  specification's Requests that meet, are not checked by the bench.
