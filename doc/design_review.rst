Design review
=============

The plan was reviewed by reading, before any design work, by reviewers who had
no part in it. Each worked concrete cases through the plan and reported only
faults shown by a failing case. A second reading of the plan added R14 to R18,
a review of the change to the top floorplan (the SRAMs low in the band)
added R19 to R21, and a review of the changed clocking (the lane's forwarded
clock centred on its window, the top's trunk, balance and trim, and the clock
budget) added R22 to R29. A reading of release 2.1's patch, interface table
and wiring plan, done while its first layout run was routing, added R31 to
R34, and a reading of release 2.2's repairs added R35 to R39. Every fix below is in the specification except
those of R19, which is proposed, and R22 and R37, which were not taken, each
with its reason. The last column names the bench run (by its ``+test`` name),
model test or flow run that covers the case. Bench runs and model tests pass.
Of the cases that need the clock tree, routing or scan chains, R8 is covered:
the chains leave out only synchronizers (18 flops in a lane, 8 at the top, run
09), and the shift simulation passes through all 18 chains on the final
netlists (run 22). For R3 the lane's sign-off times the transmit window at its
pins at SS, TT and FF and passes (run 20), and the per-lane tables meet both
windows on every lane at SS and FF, flat and on the lane's view (run 22). R4
is built into the top's clock trunk and branches and measured flat: in run 22
insertion passed at 564.2 ps while the block's skew missed at 121.5 ps at SS
(R19 and record 18); since the ECO trims the branches on the extraction at SS
and FF, run 27 gives 576.9 and 368.7 ps of insertion and 65.8 and 46.9 ps of
skew (records 20 and 21). For R10 the top's IR analysis with its lanes passes
(run 19, and the sign-offs of runs 22 and 27). What still misses stands in
the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An eight-entry buffer overflows at every start. The core side sees the
       fill two synchronizer cycles late, and the start passes three more
       registers, so sample 8 overwrites sample 0 on every lane.
     - high
     - Sixteen entries. The start level (2) is derived from the start path so
       that the fill at the first read is eight. Errors allow for the
       synchronizer lag. Restarts are common to all lanes.
     - bench ``drift``: rx phases 0.05, 0.3, 0.5 and 0.95 of a period with 1.5
       cycles of drift, no sticky error, first transmit sample from receive
       sample 0 on every lane
   * - R2
     - A core reset alone in mid-traffic releases each lane's ``rx_clk`` reset
       on a different edge. With ``rx_valid`` high, lanes start one sample
       apart for good.
     - high
     - A write side starts on the first rising edge of ``rx_valid`` after its
       reset releases. The integration notes require ``rx_valid`` low until
       every lane is armed.
     - bench ``core_reset``: reset in traffic with lanes at 0.05 and 0.6 of a
       period, sample index compared across lanes, and ``rx_valid`` high
       through the release (lanes stay stopped and say so)
   * - R3
     - Transmit data trail ``tx_clk`` by 57 ps before derates with an RVT scan
       flop against the ICG, against a window of 60 ps.
     - high
     - SLVT launch flops storing the data inverted, and a matched delay after
       the clock gate if needed. Data minus clock between -52 and +30 ps.
     - lane timing of ``tx_*`` against ``tx_clk`` at each corner, and the
       per-lane transmit skew table from flat timing (after clock tree)
   * - R4
     - Band registers are clocked 180 to 280 ps before lane registers, which
       only flat timing shows.
     - high
     - Every ``core_clk`` sink of both levels aims at one arrival. Band sinks
       and SRAM clock pins hang at lane-pin depth behind a delay. ``cfg_clk``
       is built to the same arrival.
     - flat timing of both netlists with each lane's parasitics, insertion and
       skew over all sinks (after clock tree)
   * - R5
     - A 16-bit power average floors each step and stalls 12% low at k = 10,
       and never rises at k = 15.
     - high
     - A 31-bit accumulator with 15 fraction bits, one carry-save row and one
       carry-propagate add, rounded to ``power_avg``.
     - model tests at k = 4, 10 and 15, bench ``power`` at k = 4 and 10 with
       m = 8192, lane placed-timing report naming the accumulator loop
   * - R6
     - A swap pairs old thresholds with new coefficients for ``NUM_TAPS``
       outputs, because segmenting comes a cycle before selecting and taps reuse
       old segments.
     - medium
     - Every tap is segmented in one stage from its own delayed envelope.
       Thresholds are copied one cycle before the coefficients.
     - bench ``drift``: th[3] moved while the envelope sweeps across it,
       against the model; model tests at ``NUM_TAPS`` 1, 2 and 3
   * - R7
     - A one-cycle ``cfg_clk`` command is taken twice, and a core event on a
       shared edge is lost, so every other update raises no interrupt.
     - medium
     - A ``cfg_clk`` toggle sampled on ``core_clk`` gives the phase. Commands
       are taken once, and events are held until ``cfg_clk`` takes them.
     - bench ``commands``: back-to-back commands and updates of both parities,
       one start per command and one interrupt per completion
   * - R8
     - No ASAP7 scan flop has an asynchronous reset, so asynchronous resets on
       the bank flops would leave 8,000 flops out of the chains.
     - medium
     - Synchronous resets from the synchronizers. Synchronizers stay out of
       the chains and are held released in ``scan_mode``. Clock gates are
       enabled in reset.
     - flop-type check of ``scripts/check_floorplan.tcl`` (synchronizers only
       are not scan, run 07); scan shift simulation through all 18 chains and the four-state reset
       simulation (after stitching)
   * - R9
     - With the strobe both arming updates and releasing swaps, the strobe
       that released a swap was counted as a busy trigger, and the set changed
       every second frame.
     - medium
     - A strobe that releases a waiting swap also starts the next update.
     - bench ``workload``: four strobes with ARM and SWAP_ON_STROBE, swaps on
       strobes 2, 3 and 4 and no ignored trigger
   * - R10
     - The top's IR share was too small for the SRAM cluster at 2.9 W/mm2.
     - medium
     - 0.5% in a lane and 2.5% at the top, coefficient SRAMs in four pairs,
       bumps as 16 um pads of points on the M9 straps.
     - top sign-off ``ir`` read over the SRAM pairs, and the lane's ``ir``
       (after routing)
   * - R11
     - The stage budget of 700 ps is 70 ps too kind.
     - medium
     - 630 ps, and the power average in carry-save form.
     - placed timing at SS, worst path of each stage in runs 03 and 05 (lane
       -30.0 ps, register paths within 6 ps)
   * - R12
     - The kit's SRAM models OR a write into the old word, so rewrites read
       back wrong in simulation.
     - medium
     - The project's own overwriting models, named under ``[[macro]]``.
     - bench ``memory``: one coefficient word written twice and read back,
       and a second capture over a first
   * - R13
     - At I = Q = -32768 the magnitude is 1.414, which a 16-bit signed first
       CORDIC stage overflows.
     - medium
     - m is unsigned Q1.15 and the first stage is 17 bits.
     - model test and bench ``workload`` with the full-scale corners
   * - R14
     - A buffer restart in traffic re-arms each write side on its own
       ``rx_clk`` edge. With ``rx_valid`` toggling, lanes start on different
       rising edges and stay two samples apart, with no error.
     - high
     - ``STATUS.BUF_ARMED`` shows that every write side is armed. The
       front end holds ``rx_valid`` low from any reset or restart until it is
       set.
     - bench ``restart``: restart in traffic with ``rx_valid`` low until
       BUF_ARMED, lanes aligned afterwards
   * - R15
     - Invalid slots enter as zero samples and drained the power average.
       After 10,240 idle slots at k = 10 an update weighted for zero power.
     - medium
     - The accumulator holds in invalid slots.
     - model test of a 10,240-slot gap, bench ``power`` with a gap
   * - R16
     - A command while a swap waits either overwrote the shadow banks, so a
       later strobe swapped a mixed set, or was lost and stalled AXI.
     - high
     - The update ends at its last shadow write. A command while a swap waits
       cancels it and reloads all lanes before any swap.
     - bench ``commands``: a command while a swap waits, then a strobe
   * - R17
     - The reset synchronizer output asserts asynchronously into synchronous
       resets, so one register of a transfer can reset an edge before another.
     - medium
     - Each synchronizer is followed by two plain flops, and all other flops
       reset from the last.
     - sign-off ``crossings`` (scheme reset) and structure; bench
       ``cfg_reset``
   * - R18
     - After a ``cfg_clk`` reset alone, the core side completed an old read
       as the answer to a new one.
     - high
     - The ``cfg_clk`` reset is passed to the core side, which drops waiting
       accesses and held events. AXI ready stays low until the core side holds
       no access.
     - bench ``cfg_reset``: a capture memory read waiting when ``cfg_rst_n``
       pulses, then a new read that must return its own word
   * - R19
     - With the capture SRAMs moved to the band's ends, the capture unit's
       registers followed them, and the register tree reached them last. The
       top's registers spanned 427 to 589 ps at SS at the clock stage, against
       100 ps over every ``core_clk`` sink.
     - high
     - Proposed, not made: a branch of their own from the lane trunk, as the
       SRAMs have, then the lane-to-capture paths timed again. The ECO's clock
       trim on the extraction brings the whole register tree to its aim
       instead (records 19 and 20).
     - project's ``clock_figures``, ``core_clk_skew_ps`` at SS and FF: 65.8
       and 46.9 ps, run 27 (121.5 ps at SS in run 22)
   * - R20
     - The SRAM clock lead of 60 ps leaves 28 ps of the 100 ps skew limit for
       the top's registers, and the budget table did not say so.
     - medium
     - The lead is written in the specification's clock trees section with its
       reason and its cost against the limit.
     - project's ``clock_figures``, the per-SRAM arrivals and block skew
   * - R21
     - The SRAM clock branches missed their aim by 24 to 43 ps without failing,
       as one delay step driving the 25 fF pin was about 60 ps.
     - medium
     - Each branch ends in a clock buffer beside the pin, with the delay
       buffers ahead of it. The coefficient SRAMs then came within 13 ps.
     - run 18 (clock stage log); ``clock_figures`` per SRAM
   * - R22
     - The transmit launch flops hang on several leaves of the lane's tree and
       only the forwarded clock's gate is moved. Bits on a leaf 20 ps later
       than the gate's would reach +41.5 ps on the view against +30 ps.
     - high
     - Not made in the flow: the spread is measured after every run on every
       lane, flat and on the view, and a dedicated leaf for the launch flops
       and the gate is the fix if it grows. The specification says so.
     - the integration notes' window table (flat) and the top's sign-off on
       the view, run 22
   * - R23
     - The forwarded clock arithmetic quoted a 285 ps clock arc, which with
       250 ps data gives -35 ps, not the -11 ps aim.
     - medium
     - The arithmetic now uses the centred arcs (about 261 ps) and states the
       run 19 figures separately.
     - specification, forwarded clock
   * - R24
     - Taking the SRAM clock pins out of the block's skew would let a pin
       30 ps early against its aim stand 127 ps before the latest register.
     - medium
     - The pins are held to their own aim within 30 ps, and since R38 they
       count in the block's skew as well.
     - project's ``clock_figures``, ``core_clk_at_*_offset_ps`` and
       ``core_clk_skew_ps``
   * - R25
     - A chain built in SLVT can only be slowed by the trim, so registers that
       come out late against their aim cannot be brought back.
     - medium
     - The delay chains are built in LVT, which moves either way. The SLVT
       trunk and SRAM branch buffers can still only be slowed. Since run 24 the
       ECO trims the branches again on the routed, extracted database
       (record 19).
     - run 22 (global route log, trim lines)
   * - R26
     - The balance is made at SS only. At FF the wire-bound trunk scales less
       than the cells, so the lanes can end later than the top's registers.
     - medium
     - The FF figures are measured flat after every run against the same
       limits. Balanced at SS alone, run 24 missed at FF (``cfg_clk``
       -41.9 ps); since run 26 the ECO trim balances each branch between SS
       and FF from an FF check of its own (record 20).
     - project's ``clock_figures`` at FF, runs 22, 24 and 27
   * - R27
     - The SRAM lead text had the read paths backwards: an early SRAM clock
       gives its read paths setup time and takes their hold time.
     - low
     - Corrected in the clock budget section.
     - specification, clock budget
   * - R28
     - The clock budget's parts, the insertion aim and the table disagreed
       (555, 560 and 570 ps), and did not say whether they were derated.
     - low
     - The table states late arrivals with the 5% derate, and the parts add
       up to the insertion aim.
     - specification, clock budget
   * - R29
     - The top's register tree spans the whole band and its spread had no
       budget, although the block's skew depends on it.
     - low
     - A line of 50 ps for it in the clock budget, measured flat.
     - project's ``clock_figures``, ``top_core_clk_skew_ps``
   * - R30
     - The capture SRAMs stand at the core's ends and their read multiplexer
       with the capture unit in the middle of the band, so all 256 read nets
       run 100 to 371 um unbuffered: the SRAM's view shows no slew miss on
       them. One of them runs beside the lane trunk's east branch and couples
       27 ps into it, and no stage trims the trunk after detailed routing.
     - medium
     - Partly mended. Each ECO round trims the lane trunk on the extraction
       and measures the lane pins, which spread over 8.2 ps at SS and
       20.5 ps at FF after the last round of run 36. The read nets are still
       unbuffered and the trunk is not spaced from them, which is left for
       the next base-layer spin.
     - sign-off ``slack`` at the top; the ECO check's lane pin spread, run 36
   * - R31
     - Release 2.1's wiring of the latch fix: the two trigger trees reach the
       D inputs of 163 registers, the 150 latch registers, the latch event and
       12 registers whose synchronous core reset comes ahead of start, so the
       gate changes only the intended 151.
     - note
     - The wiring implements the patch exactly. A SAT comparison of the 163
       input cones before and after the edit, which fails on all 151 in
       release 2.0, confirmed it.
     - sign-off ``equiv`` and ``rtl`` on the ECO top, run 32
   * - R32
     - UPDATE_DONE was raised when a swap was released on the edge before the
       sequencer's reset: ``u_update_done`` was set by ``fire & ~drop_done``
       and cleared only by ``locked``, while the swap pipeline reset, so no
       lane swapped. This contradicted the requests table's "no swap and no
       UPDATE_DONE follow".
     - medium
     - The event is set on the edge that loads the distribution's last
       register, gated by the sequencer's reset (release 2.2).
     - bench ``core_reset`` (strobe swept from X - 20 to X + 3 around the
       reset)
   * - R33
     - TRIG_IGNORED counted a trigger that the core reset dropped: a
       CMD.UPDATE at k = -1 while an update ran was answered SLVERR but
       counted.
     - low
     - The count is gated by the sequencer's reset (release 2.2).
     - bench ``command_reset`` (k = -1 about 40 cycles into an update)
   * - R34
     - The bench and the model expected release 2.0's load at k = -1, so
       ``command_reset`` would fail on the patched RTL.
     - medium
     - The bench patch of release 2.1 expects P_LATCHED unchanged at k = -1,
       and the model gates the latch (``latch_gated``), keeping release
       2.0's outcome as an option.
     - bench ``command_reset``, whose k = -1 checks fail twice on release
       2.0's RTL; model tests
   * - R35
     - A lane that runs empty reports OVERFLOW as well as UNDERFLOW. The
       five-bit fill wraps to 31 and below once reads pass writes, and the
       unsigned compare takes that as full (eight samples of slip on lane 6
       gave BUF_ERROR 0x4040).
     - medium
     - The fill is read as an offset from the centre, eight, so 0 and 24 to
       31 are underflow and 14 to 23 overflow.
     - bench ``errors`` (lane 6 eight samples slow and fast) and
       ``restart`` (BUF_ERROR judged whole)
   * - R36
     - The offset compare alone still turns a lane that stays empty (a slip
       that goes on about eight samples past the underflow, or a stopped
       ``rx_clk``) into OVERFLOW after its UNDERFLOW, since the fill wraps on
       past 23, and a lane that stays full the other way.
     - medium
     - A flag keeps the direction it was raised with until the fill is back
       in the band from 1 to 13.
     - bench ``errors`` (lane 6 twenty samples slow and fast)
   * - R37
     - A lane that reaches ready 18 to 24 cycles before the common start
       begins with a fill of 24 to 30 and reports UNDERFLOW, although it has
       overrun. Release 2.0 reported OVERFLOW there.
     - low
     - None. The front end starts every lane on one ``rx_clk`` cycle
       (integration notes), which keeps the lanes within about two cycles of
       each other, so the case lies outside the interface.
     - none
   * - R38
     - The block's ``core_clk`` skew left out the ten SRAM clock pins, which
       are sinks of the same clock. Counted with them, the spread is the
       latest register against the earliest SRAM pin (R24 reversed).
     - medium
     - The clock figures judge the spread over every sink against 100 ps.
       The SRAM pins' designed lead of 60 ps leaves the block's aim near
       100 ps, so the target is missed and listed in ``signoff/pending``.
       A lead of 30 ps (run 37) gave 87.4 ps at SS, but left the capture
       SRAMs' unbuffered read nets (R30) 27.3 ps short of setup at SS, so
       the lead stays.
     - project's ``clock_figures``, ``core_clk_skew_ps`` 119.0 ps at SS,
       run 36
   * - R39
     - The lane's crossing of the buffer entries into R was taken on a reason
       that the RTL does not meet: the read is not gated by the synchronized
       write pointer.
     - medium
     - The crossing's reason now says what holds the entry (the start level
       and the frequency lock), and sign-off reports it as not verified.
     - sign-off ``crossings`` of the lane
