Redwing-DPD specification
=========================

Redwing-DPD is the transmit side of an 8T8R radio unit. Each of its eight
lanes takes crest-reduced samples from the transmit front end on a forwarded
clock, predistorts them with a one-tap decomposed vector rotation (DVR) model in
piecewise form (``NUM_TAPS`` is 1, and the lane takes 1 to 3), and hands them
to the converter tile on a forwarded clock of its own. A sequencer at the top
weights each antenna's coefficients by that lane's average power and swaps all
lanes to the new set on one sample. We build it on ASAP7 at 1105.92 MHz.

The model is the decomposed vector rotation model of "Power Adaptive Decomposed
Vector Rotation Based Digital Predistortion for RF Power Amplifiers in Dynamic
Power Transmission" (Section II.B). Its terms \|\|x(n-t)\| - beta_k\| x(n-t) make
each tap's gain piecewise linear in the envelope, with breaks at the
thresholds beta_k. We build that equivalent form: each memory tap multiplies its
delayed sample by a complex gain that is linear in the envelope within one of
seven segments. The power weighting of the same paper (Section II.B, with the
average power of its equation (6)) is applied by the sequencer to whole
coefficient sets, once a frame. The lane is a moving-average structure only;
the recursive part of "A Recursive Digital Predistorter for Linearizing RF Power
Amplifiers with Memory Effects" (Section IV) is not built.

Ports and registers are listed in the Redwing-DPD interface specification. This
document gives the function, the number formats and
the timing that verification needs, and the floorplan and clocking.

Levels
------

The design has two levels.

* ``dpd_lane`` is the lane partition. It is hardened once and placed eight
  times, as ``u_lane0`` to ``u_lane7``.
* ``redwing_dpd`` is the top. It holds the lanes, ten SRAMs, the sequencer,
  the capture unit and the AXI4-Lite register file.

The number of memory taps is the parameter ``NUM_TAPS`` of ``dpd_lane`` (1 to
3). Its value is fixed in the RTL and is the only sizing parameter.

Clocks
------

==============  ==========  ==================================  ==========================================
clock           period      source                              drives
==============  ==========  ==================================  ==========================================
``core_clk``    904.22 ps   top pin, north edge                 lanes, sequencer, SRAMs, capture
``cfg_clk``     1808.44 ps  top pin, 2:1 to ``core_clk``,       AXI4-Lite slave and registers
                            edge-aligned
``rxN_clk``     904.22 ps   forwarded by the front end,         capture flops and write side of lane N's
                            phase unknown                       elastic buffer (``rx_clk`` in the lane)
``txN_clk``     904.22 ps   ``core_clk`` through a clock gate   forwarded to the converter tile
                            in lane N                           (``tx_clk`` in the lane)
``scan_clk``    5 ns        top pin                             every flop in scan shift
==============  ==========  ==================================  ==========================================

``cfg_clk`` and ``core_clk`` come from one source and are timed together. The
``cfg_clk`` period is exactly twice the ``core_clk`` period (1808.44 ps, within
the 1808.45 ps that the clock limits give), so that their edges coincide in
timing analysis.
Every path between them is a single-cycle path at the ``core_clk`` period. The
core side learns the ``cfg_clk`` phase from a toggle flop on ``cfg_clk``
sampled on ``core_clk``. A command from ``cfg_clk`` is taken exactly once, in
the ``core_clk`` cycle that starts on a ``cfg_clk`` edge. An event for
``cfg_clk`` is held on the core side until a ``cfg_clk`` edge has taken it.

``rx_clk`` is frequency-locked to ``core_clk`` by the radio's reference, with
unknown and slowly drifting phase. It is treated as asynchronous, and only the
elastic buffer crosses it.

There are two modes. In ``func`` the clocks above run. In ``shift``
(``scan_mode`` high, ``scan_en`` high) a clock-mux wrapper at each clock root
selects ``scan_clk``. In the lane the ``rx_clk`` mux selects the lane's
``core_clk`` port, which carries ``scan_clk`` in shift.

Lane
----

The lane is one pipeline at one sample per ``core_clk`` cycle. Samples are
16-bit two's complement I and Q in Q1.15. An invalid slot (``rx_valid`` low)
enters the pipeline as the zero sample, and ``tx_valid`` repeats ``rx_valid``
with the same delay as the data.

Pipeline
~~~~~~~~

Sample n is loaded into the R register (the elastic buffer's output register)
on core_clk edge e(n). Every later stage is loaded one edge after the one above
it, so stage S is loaded on edge e(n) + cycle(S).

=========  ======  ==============================================================
stage      cycle   work
=========  ======  ==============================================================
R          0       elastic buffer output register, the latency reference; it
                   also holds \|I\| and \|Q\| for the envelope
E1..E6     1..6    envelope m(n) = \|x(n)\| by CORDIC vectoring, gain removed
S7         7       segment of every tap, power average update
S8         8       segment select from the active bank for every tap
G9..G10    9..10   gain g_t = o_t[seg] + s_t[seg] * m_t, the slope product,
                   offset and rounding as rows of one carry-save tree in G9,
                   added in G10
M11        11      products g_t * x(n-t) for all taps as Booth rows, merged into
                   one carry-save tree for I and one for Q
A12        12      carry-propagate add
O13        13      round to Q1.15 and saturate
P14        14      launch flops at the ``tx_*`` pins
=========  ======  ==============================================================

The plan had five envelope stages and two product stages. Placed timing at the
slow corner showed that the CORDIC needs two iterations a cycle at most, so the
envelope takes six cycles and the products one, with Booth rows to keep the
tree short. The latency is unchanged.

The latency from R to the pins is 14 cycles on every lane. The cap is 16.
Output n is on ``tx_i``, ``tx_q`` and ``tx_valid`` from edge e(n) + 14 until
edge e(n) + 15.

Tap t (0 to ``NUM_TAPS`` - 1) of output n uses x(n-t) and m(n-t), which are
delayed copies of the tap 0 values. Before the first sample of a run, and
throughout reset, x and m are taken as zero.

Envelope
~~~~~~~~

The envelope is m = \|x\| in unsigned Q1.15 (16 bits, 46341 at I = Q = -32768).
It is computed by the following integer algorithm, which the RTL and the model
both follow bit for bit. ``>>`` on a signed value is an arithmetic shift.

.. code-block:: text

   x0 = |I| << 4            unsigned, I sign-extended to 17 bits first
   y0 = |Q| << 4
   for i in 0 .. 11:
       if y >= 0:  x, y = x + (y >> i), y - (x >> i)
       else:       x, y = x - (y >> i), y + (x >> i)
   m = (x12 * 39797 + 2^19) >> 20

x stays below 2^21 and \|y\| below 2^21. 39797 is 2^16 / K rounded, where K is
the CORDIC gain of twelve iterations. The error of m against the exact
magnitude is below 2^-14 of full scale (2 LSB) over the whole I/Q plane, and
the model's tests check this bound. \|I\| and \|Q\| are formed in 17 bits
before the shift, so the corner I = Q = -32768 (2^15 each) does not overflow.

Segments
~~~~~~~~

Each lane has six 16-bit unsigned thresholds th[0..5] in Q1.15. In S7 each
tap's envelope m(n-t) is compared with all six, c[j] = (m >= th[j]), and the
segment is

.. code-block:: text

   seg = j + 1   for the highest j with c[j] = 1
   seg = 0       if no c[j] is 1

It is held as a one-hot vector of seven bits, with one copy for each field of
the bank that it selects, to limit the fan-out. Software writes ascending
thresholds, and the rule above is still exactly one segment for any order.

Every tap of output n is segmented in S7 with one set of thresholds and selected
in S8 from one bank, so one output never mixes two threshold sets or two banks.

Gain and products
~~~~~~~~~~~~~~~~~

Each tap t has, for each segment s, a complex offset o_t[s] and a complex slope
s_t[s]. Each part is 16-bit signed Q2.14. With o and s the selected values:

.. code-block:: text

   gI = (sI * m + (oI << 15) + 2^14) >> 15      18-bit signed, Q4.14
   gQ = (sQ * m + (oQ << 15) + 2^14) >> 15
   accI = sum over t of (gI_t * xI(n-t) - gQ_t * xQ(n-t))
   accQ = sum over t of (gI_t * xQ(n-t) + gQ_t * xI(n-t))
   yI = sat16((accI + 2^13) >> 14)
   yQ = sat16((accQ + 2^13) >> 14)

m here is m(n-t), unsigned. sat16 clamps to -32768 .. 32767. The gain never
overflows 18 bits, and the sums never overflow 38 bits, so no other
saturation point exists. The identity set (tap 0 offset 1.0 = 16384 in every
segment, everything else zero) gives y = x exactly.

Power average
~~~~~~~~~~~~~

The lane keeps a 31-bit unsigned accumulator A, the power average with 15 more
fraction bits. It updates in S7 on every valid sample and holds in invalid
slots:

.. code-block:: text

   A(n) = A(n-1) - (A(n-1) >> k) + (m(n) << (15 - k))     if valid(n)
   A(n) = A(n-1)                                            otherwise
   power_avg = min((A + 2^14) >> 15, 65535)

k is ``POWER_SHIFT`` (4 to 15, default 10, near the weighting factor 0.001
used in Section IV of the power adaptive DVR paper). The update is one carry-save row and
one carry-propagate add in a cycle. A resets to zero on a core reset. A buffer
restart does not clear it, and the invalid slots of the restart hold it. A 16-bit average that
floors each step would stall up to 2^k LSB below the mean, and at k = 15 never
rise, so the fraction bits are kept.

Holding A in invalid slots keeps a gap in the traffic from draining the
average. After a gap of 10,240 slots at k = 10, an update still weights the
coefficients with the power that the antenna had before the gap.

``power_avg`` at the lane port is A after the update of sample n, rounded, and
is registered once in the lane.

Coefficient banks
~~~~~~~~~~~~~~~~~

Each lane has an active bank and a shadow bank, both in flip-flops behind
clock-gate wrappers. A bank holds 14 x ``NUM_TAPS`` complex coefficients and the
six thresholds. The sequencer writes the shadow bank one 32-bit word a cycle
through ``coef_we``, ``coef_addr`` and ``coef_data``.

===========================  =============================================
shadow address               content
===========================  =============================================
14 t + 2 s + 0               o_t[s]: I in [15:0], Q in [31:16]
14 t + 2 s + 1               s_t[s]: I in [15:0], Q in [31:16]
48                           th[0] in [15:0], th[1] in [31:16]
49                           th[2] in [15:0], th[3] in [31:16]
50                           th[4] in [15:0], th[5] in [31:16]
any other                    no effect
===========================  =============================================

A swap copies the shadow thresholds to the active bank, and the shadow
coefficients one cycle later. If the lane's ``swap`` input register is loaded
high on edge b, the thresholds are loaded on edge b + 2 and the coefficients on
edge b + 3. The first sample that uses the new set is the one whose R load is on
edge b - 4, so its S7 sees the new thresholds and its S8 the new coefficients.

The active bank resets to the identity set. The shadow bank has no reset, and
its content is undefined until the sequencer has written it. The sequencer
never writes a lane's shadow bank in the two cycles after it sends that lane a
swap.

Elastic buffer
~~~~~~~~~~~~~~

The buffer has sixteen entries of I, Q and valid. The write side runs on
``rx_clk`` and the read side on ``core_clk``. Pointers are five bits, and the
write pointer crosses in Gray code through a two-flop synchronizer.

* The receive pins are captured in flops on ``rx_clk``. The write side is armed
  when its reset releases. It starts on the first rising edge of the captured
  ``rx_valid`` (high after low) once armed. A ``rx_valid`` that is high when the
  reset releases is not a rising edge. The sample of that edge is sample 0 and
  lands in entry 0.
* Once started, the write side writes one entry on every ``rx_clk`` cycle,
  valid or not, until the next reset.
* The read side reports ``buf_ready`` when the write side has started and the
  synchronized write pointer is at least 2. The top starts all eight read sides
  on one cycle with ``buf_start`` once every lane reports ready.
* From then on the read side reads one entry on every ``core_clk`` cycle into R.

The start level of 2 is derived from the registers in the start path. The
synchronized pointer lags the true one by one to two cycles. ``buf_ready``, the
top's all-lanes register, the top's ``buf_start`` register and the lane's
``buf_start`` input register add four edges, and the first read is on the fifth.
The last lane to report therefore holds eight or nine samples at its first read,
the centre of sixteen entries.

The read side compares its pointer with the synchronized write pointer. The
synchronized fill is below 1 only if the true fill has fallen to about two, and
above 13 only if it has reached about fifteen. Either sets ``buf_underflow`` or
``buf_overflow`` for as long as the fill stays out of the band from 1 to 13,
and the top keeps a sticky error bit for each. The five-bit fill wraps, so it
is read as an offset from eight, the centre. On leaving the band, a fill of 0
or 24 to 31 sets ``buf_underflow`` and one of 14 to 23 sets ``buf_overflow``.
The flag keeps that direction until the fill is back in the band, because a
fill that goes on falling wraps past 23. The read side keeps running. Software
restarts all lanes together with ``CMD.BUF_RESTART``, so a lane never realigns
alone.

The read takes an entry on every ``core_clk`` cycle and does not look at the
synchronized pointer. The entry under the read pointer is stable only because
the read starts at the centre and ``rx_clk`` is locked in frequency to
``core_clk``. Past the flags' band an entry, its valid bit included, can be
sampled while it changes, and BUF_ERROR reports it. Sign-off cannot verify
this crossing, and lists it on its reason.

Restart and alignment
~~~~~~~~~~~~~~~~~~~~~

A core reset or ``CMD.BUF_RESTART`` resets both sides of every buffer. Each
write side leaves reset through its own ``rx_clk`` synchronizer, so the lanes
are armed on different edges. The front end must hold ``rx_valid`` low on all
lanes from the reset or restart until ``STATUS.BUF_ARMED`` is set. With ``rx_valid``
low until every lane is armed, every lane starts on the same sample. With
``rx_valid`` high through the release, no lane starts, and ``STATUS.LANE_STARTED``
says so.

Forwarded clock
~~~~~~~~~~~~~~~

``tx_clk`` is driven by a clock-gate wrapper, enabled in every mode, from the
same leaf clock net as most of the ``tx_*`` launch flops, and leaves through
the same output buffer type as the data (BUFx6f). The launch flops are SLVT
with the data stored inverted, so QN drives the pin without an inverter. An
RVT scan flop's CK to QN (about 85 ps at SS) and the ICG's CLK to GCLK (about
28 ps) would differ by 57 ps, nearly the whole window, so the arcs are matched
this way. Data minus clock at the pin must lie between -52 and +30 ps at SS
and at FF. The launch flops sit within 5 um of their pins.

The top judges these pins on the lane's timing view, where each data arc and
the forwarded clock's arc hold the lane's own tree, so no common path is
credited and the top's 5% derates act on both whole arcs. With the data
centred, the data arcs are about 250 ps at SS and the clock arc about
261 ps, so the view takes about 26 ps off each side of the window:

* hold side, data early and clock late, 0.05 x (250 + 261) = 26 ps,
* setup side, data late and clock early, the same 26 ps,
* one lane's own spread of data minus clock without derates, about 11 ps
  (run 19, from the view's arcs),
* in all 26 + 26 + 11 = 63 ps of the 82 ps window, which leaves 19 ps.

The data are centred where both sides keep half of that, at
(-52 + 26 + 30 - 26) / 2 = -11 ps without derates at SS. In run 19 the clock
left through a BUFx2 (LVT) after a fixed BUFx2 (RVT), its arc was about
285 ps, and data minus clock was -34.5 to -23.6 ps, so hold on the view
missed by 9 ps. The lane's clock stage now picks the delay cell after the
gate (none, or BUFx2 in RVT, LVT or SLVT, about 4 to 7 ps apart at SS and
20 ps from none to RVT) whose spread of data minus clock is centred nearest
-11 ps on its estimate, and its ECO stage picks the flavour again on the
extracted parasitics that the views are written from. The launch flops hang
on the leaves that the tree builder gives them, and only the gate is moved,
so the 11 ps spread is measured after every run (the window table of the
integration notes) and not held by the flow.

Lane resets
~~~~~~~~~~~

The lane's ``core_rst_n`` is synchronous and registered in the lane. Its
``rx_clk`` reset comes from a reset synchronizer in the lane (asynchronous
assertion from the core reset or the restart, release on ``rx_clk``) followed by
a plain flop, so that the rest of the write side sees both edges of the reset
on ``rx_clk``. In reset the R register loads zero and ``tx_valid`` is low, so
the datapath is flushed to zero after 14 cycles of reset.

Top
---

Coefficient memories
~~~~~~~~~~~~~~~~~~~~

Antenna a has one 256x64 SRAM (``fakeram_256x64`` behind ``ram_256x64``).
Configuration c (0 to 5) holds 14 x ``NUM_TAPS`` words from word 14 x
``NUM_TAPS`` x c, one word for each shadow coefficient address w in order.

=========  ===============================================================
bits       content of a coefficient word
=========  ===============================================================
[15:0]     base bI, Q2.14
[31:16]    base bQ
[47:32]    delta dI, Q2.14
[63:48]    delta dQ
=========  ===============================================================

Word 254 holds th[0] to th[3] in [15:0], [31:16], [47:32] and [63:48]. Word 255
holds th[4] in [15:0] and th[5] in [31:16], and its upper half is unused. The
thresholds are copied unweighted. 6 x 42 + 2 = 254 words, so three taps still
fit.

The SRAMs are read-first: a write returns the old word on ``rd_out``. The kit's
simulation model ORs a write into the old word, so the bench uses its own model,
which overwrites.

Sequencer
~~~~~~~~~

An update is started by a trigger: ``CMD.UPDATE``, or a rising edge of
``frame_strobe`` while ``CTRL.ARM`` is set.

1. On the trigger the sequencer latches every lane's ``power_avg`` (readable as
   ``P_LATCHED``), ``CTRL.CFG_SEL`` as c, and ``P_REF[c]``. ``P_LATCHED`` holds
   each lane's ``power_avg`` as the lane port stood after edge t - 2, t being
   the edge that takes the trigger. t is C + 1 for ``CMD.UPDATE``, where the
   slave takes the CMD write on edge C, and f + 1 for a strobe that the
   ``frame_strobe`` input register first holds high after edge f.
2. For lane a from 0 to 7 it reads the words of configuration c from SRAM a, in
   order of w, then words 254 and 255. For each coefficient word it forms, for
   each part,

   .. code-block:: text

      cI = sat16(bI + (((p[a] - p_ref) * dI + 2^14) >> 15))
      cQ = sat16(bQ + (((p[a] - p_ref) * dQ + 2^14) >> 15))

   in one shared pipelined unit. p and p_ref are unsigned Q1.15, so p - p_ref is
   17-bit signed. It writes {cQ, cI} to shadow address w of lane a, and the
   thresholds to addresses 48 to 50.
3. The update ends at the last shadow write of lane 7. AXI accesses to the
   coefficient memories wait for this. Counted from edge t, which takes the
   trigger, the shadow writes land on edges t + 8 to
   t + 7 + 8 x (14 x ``NUM_TAPS`` + 3), t + 143 at ``NUM_TAPS`` 1. A trigger
   taken up to that edge is ignored. With ``CTRL.SWAP_ON_STROBE`` clear every
   lane's ``swap`` input register loads three edges later, on t + 146.
4. With ``CTRL.SWAP_ON_STROBE`` clear, the sequencer sends one swap pulse, through
   equal register stages, to every lane on the same cycle. With it set, the swap
   waits for the next rising edge of ``frame_strobe``.
5. ``IRQ_STATUS.UPDATE_DONE`` is set when the swap is sent, on the edge that
   loads the last register of the distribution, one edge before every lane's
   ``swap`` input register loads. A swap that the core reset stops before that
   edge raises no UPDATE_DONE. One that has passed it is sent, although a core
   reset that reaches the lanes in the next two edges returns them to the
   identity set.

A trigger that arrives while an update runs (step 1 to 3) is ignored and counted
in ``TRIG_IGNORED``. A trigger on an edge that resets the sequencer is neither
taken nor counted. A ``CMD.UPDATE`` while a swap waits cancels the waiting swap
and starts a new update, and no swap is sent until all eight lanes are loaded
again. A strobe while a swap waits sends the swap, and also starts the next
update if ``CTRL.ARM`` is set, so with both bits set the set changes on every
frame. A waiting swap is sent at once if ``CTRL.SWAP_ON_STROBE`` is cleared.

The swap released by a strobe has a fixed timing. If the ``frame_strobe`` input
register first holds the strobe high after edge f, every lane's ``swap`` input
register is loaded high on edge f + 4, and the first sample to use the new set
is the one that R loads on edge f. All lanes are aligned, so this is the same
sample index on every lane. The first shadow write of an update started by the
same strobe lands on edge f + 9.

Capture
~~~~~~~

``CMD.CAPTURE`` captures 1,024 consecutive samples of the antenna in
``CAPTURE_SEL`` (latched at the command). The capture starts with the sample
that R loads on edge C, the edge on which the slave takes the CMD write. The
input samples (R stage, zero in invalid slots) go to the 256x128 SRAM at 0x8000
and the output samples (``tx_i``, ``tx_q``) of the same sample indices go to
the one at 0x9000. Sample 4k + j is in word k, bits [32j + 31 : 32j], with I in
the low 16 bits and Q in the high 16. The command is ignored while a capture
runs or while the read sides are stopped. ``IRQ_STATUS.CAPTURE_DONE`` is set
when both memories are written. AXI accesses to the capture memories wait while
a capture runs. They are read only.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave runs on ``cfg_clk`` with a 16-bit byte address and 32-bit data. It
handles one access at a time. It takes a write when both ``AWVALID`` and
``WVALID`` are high, and a read when ``ARVALID`` is high. When a read and a write
are offered on the same cycle, the write goes first. Registers are in the
``cfg_clk`` domain. Memory accesses are passed to the core side, which performs
them when the memory is free and returns the completion as a held event.

A 64-bit coefficient word is written in two halves. A write to the low half
(offset bit 2 clear) is staged in one register common to all antennas. A write
to the high half writes {high, staged} to the word it addresses. A read of
either half reads the SRAM.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` assert asynchronously and release through
reset synchronizers in their own domains. Each synchronizer is followed by two
plain flops in its domain, and every other flop resets synchronously from the
last one. Assertion is therefore timed like any other path, and no flop of a
domain can see the reset one edge apart from its neighbours. No ASAP7 scan flop
has an asynchronous reset, so this also keeps every flop but the synchronizers
in the scan chains.

The synchronizers stay out of the scan chains and are held released while
``scan_mode`` is high. Clock gates are enabled in reset, and ``core_clk`` must
run while ``core_rst_n`` is asserted. ``core_rst_n`` must be held low for at
least 16 ``core_clk`` cycles. ``cfg_clk`` must run while ``cfg_rst_n`` is
asserted.

The answer to a CMD write comes from ``command_taken``, a ``core_clk``
register that samples the core reset and the lock to ``cfg_clk`` on every edge.
On the edge that takes a command it holds exactly the condition under which
the sequencer, the capture unit and the buffer controller act, and the slave
reads it on the next ``cfg_clk`` edge. A command that the core reset drops is
therefore answered SLVERR, and one that the core side takes is answered OKAY.
The registers that latch the lane powers, the reference and the
configuration at a trigger have no reset, so their load, and the latch event
beside it, is gated by the sequencer's reset. The ignored-trigger count is
gated the same way. An UPDATE that the reset drops on the edge that would take
it therefore leaves P_LATCHED as it was and is not counted. The interface
specification gives the answer for each edge (Registers) and what each reset
alone does (Resets).

Floorplan
---------

The converter tile abuts the whole south edge and sets the pin order there. The
lanes stand in one row along that edge, ``u_lane0`` at the west end, flush with
the core edge so that their pins meet the die edge, 10 um apart (at most 12 um).
A band across the north holds the SRAMs, the sequencer and control, under the
``core_clk`` and AXI pins. The outline is about 3:1.

On the south edge the order from the west is rx0, tx0, rx1, tx1 and so on. Each
lane's 33 bits run I[0] to I[15], then the forwarded clock, then Q[0] to Q[15]
and valid. The lane has the same south pins without the index.

The sizes are redone from each synthesis. The plan started from 28,000 cells
with about 4,000 scan flops in a lane, about 3,300 um2 of cells, so a lane core
at 58% utilization was about 5,700 um2, the lane 63 x 90 um and the die about
586 x 195 um.

From the synthesis at ``NUM_TAPS`` 1 (25,160 cells, 2,913 scan flops, 3,528 um2
with the scan flops swapped in), a lane core at 58% is 63.9 x 95.3 um, and the
lane with its margins 67.176 x 98.550 um. Eight lanes at a pitch of 77.184 um
(a whole number of M5 tracks, so every lane's pins lie on the top's tracks)
leave channels of 10.008 um. The die is 611.784 x 203.850 um, 3.0:1, with a
band of about 101 um above the lanes for the 84 um capture SRAMs with their
halos and pin channels.

In the band the AXI slave and registers sit at the north centre under their
pins, with the sequencer and control around them. The eight coefficient SRAMs
stand in four pairs at the quarter points of the band, which spreads their
24 mW (an estimate, from the SRAMs' typical-only model) over the bump grid, with their pin edges facing the centre, so the west
pairs are mirrored. The two SRAMs of a pair stand side by side, 8 um above the
lanes so that the lanes' north pins keep a routing channel, and the upper half
of the band is left to the logic in one block. The capture SRAMs, 84 um tall,
stand at the two ends of the band, 10 um in from the core's edges, with their
pins facing the centre. At the centre they split the logic in two, and only M6
could cross over them (run record "Top: SRAMs low in the band"). Note that the
capture unit's registers follow them to the ends, where the register tree
reaches them late. Each coefficient SRAM's
read word is registered beside it (``u_coef_readN``, zero unless that SRAM was
read), and the eight words are merged and registered once more at the
sequencer. The AXI write bus is registered once on the way. Macros keep a channel of at least
8 um on their pin side for hold buffers.

Power
-----

The top routes signals to M7 and the lanes to M6. The lane grid runs M1 and M2
rails with M5 and M6 straps, and its supply pins are its M6 straps. The top adds
M7 straps over the lanes and an M8 and M9 mesh over the whole die. The supply
enters from the SoC's bumps, one per rail every 50 um in each direction, each
bump a 16 um pad given as points on the M9 straps under it. The bump rows are
50 um apart, and along each row the bumps stand 25 um apart on the M9 strap
pairs with the rails alternating, VDD and VSS changing places from one row to
the next. Each rail so has one bump every 50 um along a row and in every row,
and both rails have bumps near each of the die's edges; with both rails in the
same columns of every row, the west 50 um of the die had no VSS bump. The
static drop
limit of 3% is shared as 0.5% in a lane and 2.5% at the top, because the drops
add.

Clock trees
-----------

The ``core_clk`` tree starts at the north-centre pin. A root buffer beside the
clock mux drives two branches. The first is a binary trunk to the eight lane
pins at the middle of each lane's north edge, with its buffers at the
midpoints of the pins they drive, so that every lane sees the same cells and
the same wire. The second is a root buffer for the top's own registers, below
which the tree builder makes the register tree. The trunk's buffers are SLVT
(BUFx12), because its long wires already set most of its delay.

Every ``core_clk`` register of both levels aims at one arrival, the mean
arrival of the lanes' own registers. That is the trunk's arrival at a lane pin
plus the mean latency of the lane's registers, which the lane's flow writes
beside its views (read at SS with 70 ps of slew at the pin). The register tree
and the ``cfg_clk`` tree are delayed at their roots by chains of buffers until
the mean arrival at their registers reaches it. The SRAM clock pins are left
off the net while the trees are built. Each then gets a branch of its own from
the nearest of the trunk's last-level nets and the register tree's root, with
a clock buffer every 40 um, the last beside the pin (an SRAM clock pin loads
25 fF), and delay buffers ahead of that last buffer until the pin arrives
60 ps before the registers' aim. The lead takes part of the SRAM inputs' 50 ps
hold time off the hold buffers.

The delay chains are built of LVT buffers (BUFx4), and the trunk and the SRAM
branch buffers are SLVT. The lanes' trees are LVT. An LVT buffer's delay at
FF is 0.57 to 0.59 of its delay at SS and an SLVT buffer's 0.60 to 0.63,
against 0.50 for the RVT buffers of the earlier chains, so the chains track
the lanes' trees across corners more closely. The clock stages balance at
SS, and the ECO rounds balance between SS and FF (below).

The clock stage balances on estimated wires. On the global routes the trunk
and the register tree come out later than estimated (12 and 27 ps at SS in
a trial of run 21), and the trunk's east half reached its lane pins 20 ps
after the west half. The global route stage therefore trims the trees again
by swapping cells between the RVT, LVT and SLVT flavours of their footprint,
which keeps the routes. The trunk's branches move towards the latest branch
of their level, the root's halves first and then the pairs of lanes, and
then each delay chain and SRAM branch until its sinks are within 4 ps of
their aim. An LVT chain can move either way, while the SLVT trunk and SRAM
branch buffers can only be slowed.

The tree builder hung one weighting register of run 34 on a leaf whose
buffer stood 145 um away, and the wire gave its clock pin 107 ps of slew at
TT, against sign-off's 60 ps. Once the trees are built, and again in every
ECO round, a register of the register tree or the ``cfg_clk`` tree that
stands more than 40 um from its leaf buffer moves to the leaf of the same
tree whose buffer is nearest. In run 34 every other register stood within
31 um of its leaf buffer but one, at 89 um.

Once routed and extracted, the register tree and the ``cfg_clk`` tree came out
about 45 ps earlier than on the global routes' estimate (run 22), and the
lanes' registers 16 ps later than the lane's latency figure gives. That figure
counts the lane's receive flops as well, which the ``rx_clk`` mux clocks from
``rx_clk``, and is read with 70 ps of slew at the pin, where the trunk brings
67 to 96 ps. Each ECO round of the top therefore trims the branches again on
the extraction. The aim is each lane pin's extracted arrival plus the mean
latency of the lane's ``core_clk`` registers alone at that pin's slew, which
the lane's flow writes for slews of 40 to 200 ps beside its views, at SS
and at FF. Each round's FF check writes every branch's offset at FF for the
next round's trim, which reads the SS offsets on the extraction itself.

Before the branches, each round trims the lane trunk on the extraction.
The global route stage's trim of the trunk reads estimated wires, and in
run 34 the lanes' pins spread over 34.7 ps at SS once extracted. The east
half came 16 ps late, since that trim had made its level 1 buffer LVT, and
lanes 6 and 7 a further 18 ps, on a level 2 net that also carries three SRAM
branches. Level by level from the root, every trunk buffer is made SLVT, and
then each buffer whose lanes are early against the latest of its level moves
to a slower flavour while that brings their mean pin arrival nearer. On run
34's extraction this took the spread to 8.9 ps. A flavour swap keeps the
cell's footprint, and the trunk's nets are routed again in the round.

Balanced at SS alone (run 24), ``cfg_clk`` came out 41.9 ps early at FF and
one SRAM pin 33.4 ps late. The ``cfg_clk`` path is mostly delay buffers,
whose delay at FF is 0.585 of that at SS (LVT BUFx4 in the kit's Liberty),
while the registers' mean, carried mostly by the trunk's wires and the
lanes' trees, keeps about 0.65 of it, and the SRAM lead shrinks at FF with
the buffers that make it. No buffer keeps as much as the wires (SLVT 0.62,
RVT 0.54), so a branch is aimed between the corners. With errors ``s`` at SS
and ``f`` at FF and a ratio ``r`` of its delay buffers' FF delay to their SS
delay, the trim corrects SS by the ``x`` that makes the larger of
``|s - x|`` and ``|f - r x|`` least. Where that leaves the two corners on
opposite sides of their aims, ``x = (s + f) / (1 + r)``. Where FF needs more delay than SS's correction
brings (``f - r s`` above half a swap), the branch's delay buffers are first
made SLVT one at a time, and its new buffers are SLVT. The correction is
then made of whole delay buffers ahead of the chain cell nearest the sinks,
each worth the branch's own delay buffers' mean delay on the extraction
(rounded down for SLVT, which can only be slowed afterwards), and of flavour
swaps of every delay buffer in the chain, each measured on the extraction
(about 4 ps a swap at SS). The delay added to the register tree's chain
counts first for the SRAM branches that start below it. The round's
detailed routing then routes the new and changed nets, and the next round's
extraction judges the result. A branch more than 25 ps from its aim at
either corner (the 30 ps of the table below less 5 ps for the difference
between the top's own session and flat timing, 2.5 ps at FF in run 24)
counts in the round's miss, and so do the lanes' pins beyond 15 ps of
spread, each top register or SRAM clock pin over 60 ps of slew at SS or FF
(sign-off judges it at TT, where it is lower), and each register more than
40 um from its leaf buffer. The trim gives the timer
no estimated parasitics: with estimates from placement, the repair that
follows re-estimated every net it resized the same way, and a long SRAM
read wire that missed setup looked mended by four threshold swaps.

In shift the AXI inputs are timed from the ``scan_clk`` register nearest the
mean arrival, while their ``cfg_clk`` registers get ``scan_clk`` about 49 ps
later at FF, so these inputs have less hold time in shift than in either
functional clock. The ECO repairs under the functional constraints, and one
session cannot hold both modes, because an input delay with a reference pin
can be neither replaced nor unset. Each round therefore reads every input's
hold slack in shift on the round's extraction at both corners, in a session
of its own, and puts buffers on the net of each port that lacks the 5 ps
margin. Their fast delay must cover what the port lacks. In functional mode
these inputs have most of a ``cfg_clk`` period of setup slack.

In each lane the tree builder makes one tree for ``core_clk`` and one for
``rx_clk`` after its clock mux. The clock gate that forwards ``tx_clk`` is moved
after the tree is built to the leaf net that clocks most of the transmit launch
flops.

Clock budget
~~~~~~~~~~~~

The budget runs from the ``core_clk`` pin at SS, with the 5% late derate, and
the limits are the requirements' 600 ps of insertion and 100 ps of skew over
the block, 80 ps in a lane. We aim at 570 and 70 ps to leave room for the
difference between the balance's estimate and the routed, extracted trees.

============================================  ==================  ==============
item                                          aim at SS           held to
============================================  ==================  ==============
pin to lane pins (mux, root, three trunk      320 ps
levels)
lane pin to the lane's registers, mean        210 ps
lane pin to the lane's latest register        240 ps
insertion, latest register of both levels     560 ps              600 ps
spread of the lanes' pins                     15 ps
spread in one lane                            35 ps               80 ps
top registers' mean against the lanes'        0 ps
spread of the top's own registers             50 ps
skew over every register of both levels       70 ps
skew over every ``core_clk`` sink, the SRAM   90 ps               100 ps
clock pins included
SRAM clock pins against their aim, 60 ps      0 ps                30 ps
before the registers' mean
``cfg_clk`` mean against ``core_clk``'s       0 ps                30 ps
============================================  ==================  ==============

The SRAM pins are measured against their aim, and they count in the block's
skew, which is the spread over every ``core_clk`` sink. With the pins 60 ps
before the registers' mean and the latest register 30 ps after it, the
block's skew is aimed at 90 ps, which leaves 10 ps for the SRAM pins and the
registers to stray from their aims together. A pin that is late against its
aim gives back hold time on the SRAM's inputs and setup time on its read
paths. One that is early takes setup time from its inputs and hold time from
its read paths.

Every figure of the table is a late arrival with the 5% derate, as the flat
timing session reads it.

Spare cells
-----------

Both levels carry groups of spare cells on a grid over their standard-cell
area, so that a late fix can be made in the metal layers alone (Metal-only ECO
procedure, below). Every group holds the same 11 cells, in three rows about
its grid point.

=============  ====  =====  ========================  ==============  ======================================
cell           Vt    count  inputs                    output at rest  use
=============  ====  =====  ========================  ==============  ======================================
TIELOx1        RVT   1                                low             the group's tie-low net
TIEHIx1        RVT   1                                high            the group's tie-high net
INVx2          RVT   2      A low                     high            polarity, hold and drive fixes
BUFx4          LVT   1      A low                     low             hold and drive fixes
NAND2x1        RVT   1      A, B high                 low             control logic
NOR2x1         RVT   1      A, B low                  high            control logic
AO21x1         RVT   1      A1, A2, B low             low             control logic
OA21x2         RVT   1      A1, A2, B high            high            control logic
XOR2x1         RVT   1      A, B low                  low             the datapath's sign and parity terms
DFFASRHQNx1    RVT   1      CLK, D, RESETN low,       QN high         a late register or a retiming fix
                            SETN high
=============  ====  =====  ========================  ==============  ======================================

The choices follow from the fixes we expect.

* The two inverters and the buffer correct a polarity, fix hold or drive a
  load that has grown. The buffer is LVT like the flow's repair buffers, and
  the logic gates are RVT like the logic around them.
* NAND2 and NOR2, with the AO21 and OA21 complex gates, form the small terms
  of a control fix, such as one more condition in an enable or a decode.
* XOR2 forms the sign and parity terms of the datapath, which no other spare
  does in one cell.
* The flop with a reset takes a register that a fix adds late, or a retiming
  fix.
* Each group has its own tie cells, so that a spare input is freed by cutting
  metal alone and no tie cell has to be added.

The NAND and OA21 inputs and the flop's SETN are tied high, and every other
input, the flop's clock, data and RESETN included, is tied low. Every output
therefore rests at a known value, and the flop sits in reset with QN high, so
the reset and simulation checks see a known state. The outputs are left open.
In each group the tie-low net carries 13 loads and the tie-high net 6.

A group is named ``spare_cC_rR`` after its column and row on the grid. Its
cells are ``spare_cC_rR_`` followed by ``tie_low``, ``tie_high``, ``inv0``,
``inv1``, ``buf``, ``nand``, ``nor``, ``ao``, ``oa``, ``xor`` and ``flop``,
and its tie nets are ``spare_cC_rR_low`` and ``spare_cC_rR_high``.

Placement
~~~~~~~~~

The groups are created after global placement, each centred on its grid
point, and detailed placement legalizes them with the other cells. They are
then held FIRM, so that no later legalization moves them. The gates, the ties
and the tie nets are dont_touch, so repair can neither resize nor remove them.
The flop is left free, because a dont_touch flop stops the tree builder. With
its clock tied it is on no tree and on no timing path.

===================================  ======================  ======================
item                                 lane                    top
===================================  ======================  ======================
grid pitch                           12.787 x 11.914 um      38.592 x 96 um
first grid point                     (8.014, 7.577) um       (35.748, 54) um
groups                               40 (5 x 8)              20 (7 + 13)
spare cells                          440                     220
share of the level's logic cells     1.56% (run 31)          1.37% (run 31)
aim, logic cell to nearest group     10 um                   65 um
group centre from its grid point     3 um at most            3 um at most
===================================  ======================  ======================

In the lane the grid divides the 63.936 x 95.31 um core into 5 x 8 equal
cells, with a group at the centre of each. Half a cell's diagonal is 8.7 um,
the farthest that a logic cell can be from a grid point, which leaves room
within the 10 um aim for a group that legalization has moved off its point.
A point whose group would come within 1 um of the core edge, or that lies
within 6 um of the ``core_clk`` pin, is dropped.

At the top the columns stand at half the lane pitch (38.592 um) from the
first lane's centre (x = 35.748 um), so every other column runs down a
channel between two lanes. There are two rows, at y = 54 um, the lanes'
mid-height, and at y = 150 um, across the middle of the band of the top's
own logic above the lanes. A point is dropped where its group would come
within 1 um of the core edge or within 3 um of a lane or an SRAM (the 2 um
macro halo and 1 um more), or where the point lies within 15 um of the
``core_clk`` or ``cfg_clk`` pin or its clock mux. In the lanes' row only the
seven channel columns keep their groups, and in the band two points fall on
SRAMs, which leaves 13 there. The farthest logic cells from a group are the
port buffers at the north and south edges, about 60 um away, hence the 65 um
aim.

Scan and checks
~~~~~~~~~~~~~~~

The spare flops stay out of the scan chains. The scan report lists them
beside the synchronizers, and chain stitching stops on any other flop that is
left out.

``make spares`` (``scripts/spare_check.tcl``) checks each level for:

* the number of groups and spare cells, and their share of the level's logic
  cells, which must lie between 1% and 2%,
* the distance from every logic cell to the nearest complete group, against
  the level's aim,
* every spare input on its group's tie net as in the table above, and every
  spare output open,
* every spare flop off the clock trees and out of the scan chains,
* each group's centre within 3 um of its grid point.

The hand-off carries a spare list for each level (``scripts/spare_list.tcl``)
that gives every spare's instance, cell, location and tie nets.

Timing exceptions
-----------------

Every exception in the constraints is listed here with the argument that makes
it true. Case analysis on ``scan_mode`` (0 in ``func``, 1 in ``shift``) and on
``scan_en`` (1 in ``shift``) only selects the mode.

* Transmit outputs, multicycle 0 for setup and -1 for hold against
  ``tx_clk``. The launch flops and the clock gate that forwards ``tx_clk`` are
  clocked by the same ``core_clk`` edge, and the tile samples with the
  forwarded clock, which it centres itself. The only requirement is that every
  data transition lies within 60 ps of the forwarded edge at the pins, so both
  checks belong to the launching edge. This is the interface's definition, not
  a relaxation.
* ``scan_en``, multicycle 5 for setup and 4 for hold, counted in launch
  cycles. ``scan_en`` is held low in functional operation and changes only in
  a scan test, where it is driven on ``scan_clk`` (5 ns) and held for at least
  one ``scan_clk`` period before the next capture edge, as the integration
  notes require. Five ``core_clk`` cycles (4.5 ns) are within that period. The
  bench holds ``scan_en`` low throughout, which no run changes. In the lane,
  ``scan_en`` also reaches the ``rx_clk`` flops, where the crossing bound
  below would apply, so those paths get a maximum delay of five periods
  instead.
* At the top, ``scan_in`` and ``scan_out``, multicycle 5 for setup and 4 for
  hold, counted in launch cycles. In functional mode ``scan_en`` is low, so
  every scan flop takes D and ignores SI, and ``scan_out`` is not read by the
  SoC outside a scan test. The chain ports carry data only in shift, where the
  shift constraints time them at ``scan_clk``. The hold check stays on the
  launching edge, so the chain inputs are still repaired for hold.
* ``rx_clk`` to and from ``core_clk``, a maximum delay of one period without
  clock latency and no hold check. The clocks have an unknown phase. The
  crossing paths are the elastic buffer's entries, the Gray write pointer,
  whose bits must arrive within one sampling edge of each other, and the write
  side's reset. A bound of one period keeps each pointer bit and each entry
  within one ``core_clk`` edge. The read of an entry is not gated by the
  synchronized pointer (Elastic buffer), so sign-off takes that crossing on
  its written reason and reports it as not verified.
* Flat timing only, in shift mode: the receive inputs ``rxN_i``, ``rxN_q`` and
  ``rxN_valid``, false paths. Each reaches only the D input of a lane's first
  receive flop, an SDFH scan flop whose SE ``scan_en`` holds at 1 in shift.
  The library's function of that flop, (!D*!SE)+(!D*!SI)+(SE*!SI) for QN, is
  !SI with SE at 1, so D carries nothing into the flop. The flat session
  proves that structure on the final netlists and the mode's case analysis
  before it declares the paths false, and stops if any receive input reaches
  anything else. The lane's own shift constraints still time these inputs
  against the lane's registers, and the top's sign-off sees no such path,
  since the lane's view holds the receive inputs' checks against ``rx_clk``,
  which shift holds still.
* ``core_rst_n`` and ``cfg_rst_n``, a maximum delay of one period and no hold
  check. Both assert asynchronously at the reset synchronizers and are
  released by them, so only the wire to the synchronizers is timed.

Budgets
-------

============================================  ===================================  ==========
item                                          budget                               limit
============================================  ===================================  ==========
logic in one stage at SS                      630 ps (904 less clock-to-Q 97,      period
                                              setup 39, uncertainty 30, skew 60,
                                              derates 46)
``core_clk`` insertion                        300 ps to lane pins, 240 ps in the   600 ps
                                              lane (clock budget above)
``core_clk`` skew                             35 ps in a lane, 70 ps over every    80, 100 ps
                                              register of both levels
``rx_clk`` skew at capture flops              20 ps                                25 ps
receive window                                200 ps each side at the pins, less   positive
                                              setup, hold and uncertainty          margin
transmit skew, data minus clock               -52 to +30 ps, aim -11 ps            60 ps
lane ports                                    half the period outside the lane,
                                              each way
static IR drop                                0.5% in a lane, 2.5% at the top      3%
SLVT share                                    25% of cells                         35%
lane latency, R to pins                       14 cycles                            16
============================================  ===================================  ==========

The lane's port budgets follow from the half-period rule. Every lane port is
registered in the lane, so an input has 452 ps outside the lane (input delay
452.11 ps) and an output leaves 452 ps for the top (output delay 452.11 ps).
Inputs are specified as driven by a BUFx4 of the primary Vt, and outputs drive
4 fF on the south edge, where the tile abuts, and 10 fF elsewhere.

Sign-off
--------

The sign-off configuration holds synthesis to a size ceiling of 56,000 cells
for the lane and 32,000 for the top's own logic. We estimate 28,000 and 16,000
cells, and set each ceiling at twice the estimate, because synthesis settings
alone move a cell count by half (the lane's first synthesis at ``NUM_TAPS`` 1
gave 25,160 cells, the top 15,467). The ceiling is a guard against a runaway
synthesis, not a planned size.

The die area goals of the sign-off limits come from the measured outline at
58% lane utilization and 3:1, 6,620 um2 for the lane and 124,712 um2 for the
top, and are set at 6,660 and 125,400 um2.

Metal-only ECO procedure
------------------------

Once a release's base layers are made, a fix can change its metal alone. We
make such a fix with the spare cells, as a script on that release's final
database, with any RTL or bench change as a patch that make applies to a copy,
and sign it off in a configuration of its own with the level's limits, a
frozen table and its own goals. The frozen RTL, constraints and flow scripts
stay as they are.

What may change
~~~~~~~~~~~~~~~

Only the metal and via layers change. No cell is added, removed, moved,
flipped or resized, the spares included, and the fill stays where it is. A
swap between the RVT, LVT and SLVT flavours of a footprint changes the
threshold implant, so it counts as a resize. The flow's own ECO rounds, which
add delay buffers and swap flavours to trim the clock branches (Clock trees),
therefore never run in a metal-only ECO. Gates of the old logic that a fix
leaves driving nothing stay in place, with their inputs still connected.

Wiring in a spare
~~~~~~~~~~~~~~~~~

A spare is taken off its ties and wired in as follows.

1. For each input that the fix uses, the wire from the input to its tie net is
   cut. Inputs that the fix leaves unused stay tied.
2. The inputs are connected to the nets that drive them, and the output, on a
   new net, to its loads. A load that the spare takes over leaves its old net.
3. The new nets, the nets that gained or lost a pin, and the tie nets that
   lost a load are routed.

odb refuses to connect or disconnect a pin of a dont_touch cell or net, so the
edit clears dont_touch on each spare that it takes and on that group's tie
nets first. It stays cleared, because the route stage connects a pin of each
touched net again.

A spare flop's clock input joins a clock net, the leaf of the nearest register
of its clock, and its RESETN moves to the group's tie-high net. The design
resets synchronously (Resets), so the flop's reset comes in through the logic
at its D input, as every other register's does. The new sink was not there
when the tree was balanced, and no buffer can be added, so its arrival must be
balanced by hand, through the choice of leaf and the route of its clock wire,
and checked on the extraction. The flop has QN alone, so the logic around it
or a spare inverter takes up the inversion. It has no scan input and stays out
of the chains.

Finding the change
~~~~~~~~~~~~~~~~~~

We synthesize the new RTL with the level's own settings and compare every
register's input cone in both netlists with ``scripts/eco_cones.py``, by
structure and then on random patterns, as release 1.2's functional ECO did
(run record "Functional ECO: the CMD answer at the core reset"). The changed
and new registers and their cones are the change. They are mapped, by hand or
by script, onto the cells of the nearest complete spare groups. Sign-off's
``equiv`` then proves the ECO's netlist against the new synthesis, and ``rtl``
against the new RTL.

Routing
~~~~~~~

The changed nets are routed with every other net held as special wiring, so
that the detailed router can neither rip up nor move it. This is the held
route of the functional ECO (run record "Functional ECO routed with its
neighbours held"), whose scripts are in ``flow/functional_eco``.

====================  ================================================  ==============
script                what it does                                      metal-only ECO
====================  ================================================  ==============
``spare_wire.tcl``    takes spares off their ties and wires them in     used
                      from a wiring file, refuses any change to a
                      cell, lists the touched nets
``patch.tcl``         copies the changed cones as new cells, sweeps     not run
                      the dead gates, places the new cells, clocks and
                      stitches a new flop, lists the touched nets
``route.tcl``         incremental global route of the touched nets,     used
                      fill, and the DEF and guides for the rounds
``held_route.sh``     runs the rounds of the three scripts below        used
``held_route.tcl``    routes the touched nets in a scratch session      used
                      from the DEF, every other signal net held
``splice.tcl``        copies the routed wires into the database,        used
                      compares each copy with its source, checks
                      antennas
``region_check.tcl``  the router's checker in the routed nets' region,  used
                      before and after each splice
====================  ================================================  ==============

``patch.tcl`` creates and places cells, which a metal-only ECO must never do,
so a metal-only ECO does its wiring with ``spare_wire.tcl`` instead. The
wiring file holds one edit a line, ``new_net``, ``disconnect`` or
``connect``, and the script reads no other word, so it cannot create, remove,
move or resize a cell. It stops on an input that the edits leave open, on a
net with other than one driver, and on a new net without the ECO's prefix.
A net that the fix leaves driving nothing loses its wire and is not routed.
``make metal-eco`` (``metal_eco.mk``) runs the edit, ``route.tcl``, the held
route, the flow's final stage without its repair rounds, the GDS and
``scripts/rerouted_nets.tcl``, in a build folder named by the ECO. The other
five scripts serve both kinds of ECO. In a metal-only ECO the fill step of
``route.tcl`` must place nothing, since no cell has been removed, and
``base_layers`` confirms it. When a spare flop leaves the tie-low net, the
net's first pin can belong to a dont_touch spare gate, so ``route.tcl`` lifts
that cell's dont_touch while it reconnects the pin.

Release 2.1 is the first metal-only ECO that changed the logic (run record
"Release 2.1: the latch fix wired from spares"). The patch gates the
sequencer's latch load with its reset (``eco/latch_reset.patch``). In release
2.0's top the trigger leaves synthesis as two roots, start and its
complement, each driving one buffer tree to the latch registers. We found them
by tracing the latch registers' D cones in the final netlist, and the two
nets of the core reset beside them. Group ``spare_c7_r1``, 15 um south of the
roots and the nearest group, gives a NOR2 for the start tree and a NAND2 for
its complement (``eco/redwing_dpd_metal1.wiring``). No state element was
needed, so no spare flop was clocked. The held route rerouted exactly the
eight touched nets on M2 to M6, with vias V1 to V5, and placed new V1 vias on
M1 pins. The frozen table's ``layers`` held V6, M7, V7, M8, V8 and M9 only.
``make metal-eco`` takes 20 minutes at four threads on the top.

A trial on the released lane of release 2.0 wired one spare buffer into a data
net and passed sign-off's ``frozen``, ``equiv``, ``drc``, ``routing`` and
``slack`` on its configuration, ``signoff/dpd_lane_spare_trial.toml``, with
three rerouted nets, each named (run record "Release 2.0 rebuilt in one make
signoff").

ECO sign-off
~~~~~~~~~~~~

The ECO's configuration holds a frozen table against the release's final
database, with these entries from sign-off's ``frozen`` check.

============  ===================================================================
entry         metal-only ECO
============  ===================================================================
``start``     the release's final database
``keep``      ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
              ``pin_order``, ``outline``
``layers``    the metal and via layers whose wires, vias and fill the fix must
              leave as they are, where there are any
``except``    a spare flop or buffer that joins a clock net, named as the
              ``clock_tree`` failure prints it
``reason``    why each name under ``except`` may differ
============  ===================================================================

``netlist`` is not kept, since every spare wired in changes connections.
``logic`` is kept only where a fix is made of buffers and inverter pairs
alone, as a hold or drive fix is. The goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, and
``nets_rerouted`` at a bound set from the fix's touched nets before the
route.

Release 2.1's configuration, ``signoff/redwing_dpd_metal1.toml``, keeps all
seven entries and adds ``layers`` for V6 to M9, which the held route may
not touch. M1 is left out, since the new V1 vias land on its pins. Its reference netlist is the patched RTL's synthesis
(``make metal1-synth`` at commit ``3342572``), so ``equiv`` proves the wired layout against the
patch. Its ``nets_rerouted`` bound is 16, twice the eight nets that the edit
touched. The spare check then takes the ECO's wiring file, names the used
cells, and reports the distance to a free cell of each kind.

Sign-off counts the rerouted nets but does not name them.
``scripts/rerouted_nets.tcl`` compares the base and the ECO database net by
net and names each net whose wiring differs. The ECO's run record lists them
all against the ``nets_rerouted`` count, so that every net that the router
moved is accounted for. Release 1.2's record left 7 of its 122 rerouted nets
unnamed.
