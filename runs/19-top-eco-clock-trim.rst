Top: clock trim on the extraction, and the clean rebuild
=======================================================

Run 22 left four misses at the top: hold of one AXI input in shift mode
(-2.87 ps at SS in sign-off), the block's skew (121.5 ps at SS against 100),
``cfg_clk``'s offset (-37.1 ps at SS, -64.3 ps at FF against 30) and two
SRAM clock pins about 50 ps early against their aim, plus flat timing (func
setup -7.3 ps at SS, shift hold on the receive pins). Run 23 changed the ECO
stage on run 22's routed top; run 24 rebuilds both levels from a clean
checkout with every change.

Causes, read on run 22
----------------------

- **Shift hold of the AXI input.** The ECO checks read the constraints
  before the parasitics. The SDC takes its port budgets from the mean
  arrival of a reference register, which without wires is 10.8 ps later
  (input delay 472.2 ps against sign-off's 461.4 ps). The checks read
  +7.97 ps where sign-off read -2.87 ps.
- **Early top trees.** The trim of record 18 ran on the global routes'
  estimate, which put the top's registers at 509.3 ps, and they came out at
  464.8 ps once extracted. Read on run 22's round 0 extraction against the
  aim below, the branches stood at -68.7 ps (register tree), -45.8 ps
  (``cfg_clk``), -59 ps (``u_coef_ram3`` and ``u_coef_ram4``) and -8 to
  -28 ps (the other SRAMs).
- **The lane's latency figure.** ``dpd_lane.clock`` (200.8 ps) is the mean
  over every register in the lane, the 2,931 ``rx_clk`` flops behind the
  receive clock mux among them. The 2,354 registers clocked by ``core_clk``
  alone arrive later. Flat, the lanes' registers' means lie at 520.7 to
  542.4 ps (about 530.4 ps) with the lane pins' slews at 67 to 96 ps.
- **Receive pins in shift mode.** Every receive input of a lane ends on the
  D input of a scan flop whose SE is held at 1 in shift, so those paths carry
  nothing; neither level's constraints said so, and the flat session read
  -61.5 ps (SS) and -70.4 ps (FF) of hold on them.

Changes
-------

- The ECO stage and its checks read the extraction before the constraints,
  as sign-off does.
- The lane's view session at SS also writes ``dpd_lane.clock_slew``: the
  mean latency of the ``core_clk``-only registers at pin slews of 40 to
  200 ps (211.1 to 233.1 ps). The views themselves came out byte for byte
  the same.
- The top's aim is each lane pin's extracted arrival plus the lane's
  latency at that pin's slew, averaged over the eight pins: 532.0 ps on
  run 22's round 0, against 530.4 ps measured flat. SRAM pins aim 60 ps
  earlier.
- Each ECO round first trims the register tree, the ``cfg_clk`` tree and the
  ten SRAM branches on the extraction (``flow/redwing_dpd/eco_clock_trim.tcl``),
  and its checks add each branch's distance from its aim beyond 12.5 ps (half
  a delay buffer) to the round's miss.
- The flat shift session proves that each receive input ends only on held
  scan flops' D inputs and then declares those paths false; the proof fails
  on its bad input in ``tests/cases`` (``make held-data-case``, in CI).
- The clock tree and global route stages still balance to
  ``dpd_lane.clock``. Changing that figure would rebuild the top from the
  clock tree; the ECO trim makes up the difference. This is listed in the
  README as a weakness.

Run 23: the trim on run 22's routed top
---------------------------------------

Each attempt ran round 1 of the ECO stage on run 22's ``5_2_route.odb``.

=====  ===========================================  ==============================================
try    trim                                         result
=====  ===========================================  ==============================================
1      before the record of masters and pins        12 delay buffers locked off their sites;
                                                    detailed placement stopped (DPL-0033)
2      after the record; late branches lose delay   removing a buffer stopped the incremental
       buffers                                      global route (GRT-0703)
3      estimates from placement, then swaps         clock miss 0, hold +0.39 ps at FF, but setup
                                                    -79.9 ps at SS on ``u_capture.in_word[13]``
4      extraction only: whole buffers, then swaps   trial on round 0: every branch within 12 ps;
                                                    the round was cut off by a machine stop
=====  ===========================================  ==============================================

In the third attempt the trim estimated parasitics from placement so that
the timer saw its new buffers. The repair that followed then read every net
on placement estimates. It re-estimated the nets it resized, found the
capture SRAM's read wire (``u_capture_in_ram`` to ``u_capture.in_word[13]``,
which crosses the band) fixed, and left it at -79.9 ps on the next
extraction.

The fourth method keeps the extraction. A branch short by ``e`` gets
``round((e - u) / d)`` delay buffers ahead of its nearest chain cell, where
``d`` is the branch's own measured buffer delay and ``u`` the delay already
added to a branch above it (found by walking the buffers' A pins up to that
branch's net). Then the chain's cells change flavour one at a time, each
swap read again on the extraction, which a swap keeps (about 4 ps a swap).
A late branch only moves to faster flavours. On run 22's round 0 this
brought every branch within 12 ps of its aim in a trial session.

The lane's ECO stage, run twice with the new scripts, wrote a
``5_3_eco.odb`` identical byte for byte to run 20's, so run 20's lane
sign-off stands for the new scripts.

Run 24: clean rebuild
---------------------

Run 24 is ``make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ``3b65367`` with an empty build folder: both levels from
synthesis to GDS, both sign-off runs and every own check.

The lane came out as in run 20: its ECO round 1 passes every check (setup
+16.72 ps at SS, hold +8.12 ps at FF), its views and latency table are the
same, and its sign-off (``-j 4``, beside the top's flow) ends::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top came out as run 22 up to detailed routing (the same figures at every
stage), then ran the new ECO stage.

=====================================  ==========  ==========  =========  ========  =====
stage (run 24)                         WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC
=====================================  ==========  ==========  =========  ========  =====
global route, after repair             0.00        0           +9.77      0         --
detailed route                         --          --          --         --        0
ECO round 0, extracted, SS             -150.69     --          -3.67      --        --
ECO round 0, extracted, FF             -119.70     --          -30.84     --        --
ECO round 1, extracted, SS             +22.17      0           +18.22     --        0
ECO round 1, extracted, FF             +77.13      0           +0.53      --        0
=====================================  ==========  ==========  =========  ========  =====

Round 0 now reads the AXI input's shift hold at SS (-3.67 ps), which run 22's
checks missed. The round 1 trim read the branches as run 22's round 0 had
them and inserted 12 delay buffers and made 13 swaps::

    ECO clock trim core_registers_clock: +68.7 ps on the extraction, +0.0 ps from the branches above it, 3 delay buffers of 25.8 ps added, 2 swaps of -7.9 ps, -0.9 ps left
    ECO clock trim cfg_clock: +45.8 ps on the extraction, +0.0 ps from the branches above it, 2 delay buffers of 26.3 ps added, 1 swaps of -8.2 ps, +1.5 ps left
    ECO clock trim u_coef_ram3_u_macro: +59.4 ps on the extraction, +69.6 ps from the branches above it, 0 delay buffers of 26.7 ps added, 2 swaps of -7.8 ps, -2.4 ps left

The repair then inserted 39 buffers and 62 hold buffers and resized 21
cells, and 286 nets were routed again with no marker. On the next extraction
every branch lay within 11.4 ps of its aim (``u_coef_ram1``, +11.4 ps), and
every check passed, so the rounds stopped after one. From the floorplan to
the GDS the top took 50 minutes at 12 threads, the ECO round 19 minutes.

Clock figures (flat, run 24)
----------------------------

=========================================  ==============  ==============  ==============
figure                                     run 22 SS       run 24 SS       run 24 FF
=========================================  ==============  ==============  ==============
insertion, latest register                 564.2 ps        566.2 ps        367.3 ps
skew over every register of both levels   121.5 ps        55.0 ps         56.7 ps
skew over every sink, SRAMs included       151.1 ps        99.85 ps        83.2 ps
lanes' latest register, spread             542.4 to 564.2  542.7 to 564.4  352.4 to 367.3
skew in a lane                             31.4 ps         31.4 ps         18.1 ps
top's own registers, spread                54.9 ps         55.0 ps         46.8 ps
``cfg_clk`` mean against ``core_clk``'s     -37.1 ps        -1.6 ps         -41.9 ps
SRAM pins against their aim                -51.1 ps        -4.6 to +10.6   -3.0 to +33.4
``rx_clk`` skew at the capture flops       2.97 ps         2.97 ps         2.69 ps
=========================================  ==============  ==============  ==============

At SS every figure now meets its limit. At FF two miss: ``cfg_clk`` is
41.9 ps early against 30, and ``u_capture_out_ram`` is 33.4 ps late against
its aim, the other nine SRAM pins lying between -3.0 and +29.9 ps.

Both come from balancing at SS alone. The ``cfg_clk`` path is a port mux
and 15 LVT BUFx4 delay buffers ahead of a small tree, 529.3 ps at SS and
304.0 ps at FF (0.574), while the registers' mean, carried mostly by the
trunk's long wires and the lanes' trees, goes from 530.9 to 347.1 ps
(0.654). A session on the final netlists reads the chain as 385.8 ps at SS
and 223.5 ps at FF (0.579). No buffer flavour scales like the wires (SLVT
0.60 to 0.63), so the branch cannot match both corners with buffers alone.
The SRAM lead of 60 ps is made of the same buffers and shrinks at FF with
them, so the SRAM pins arrive late against an aim that stays 60 ps before
the registers' mean. The next attempt would balance each branch between
its SS and FF errors, with SLVT delay buffers in the ``cfg_clk`` chain and
RVT in the SRAM branches, which needs the lane's latency table at FF and the
branches' FF arrivals in the trim.

Flat timing (run 24)
--------------------

=====================  ==============  ==============  ==============
figure                 run 22 SS       run 24 SS       run 24 FF
=====================  ==============  ==============  ==============
func setup             -7.30 ps        +16.72 ps       +21.44 ps
func hold              +13.75 ps       +13.75 ps       +3.31 ps
shift setup            +1,718.0 ps     +1,743.1 ps     +1,983.0 ps
shift hold             -61.45 ps       +18.22 ps       +0.53 ps
=====================  ==============  ==============  ==============

The proof of the receive inputs in shift mode passed at both corners, and no
endpoint is left unconstrained. The transmit and receive windows are those
of run 22 on every lane (the lane is the same): data minus clock -38.25 to
+8.79 ps at SS and -20.34 to +8.56 ps at FF flat, -45.36 to +18.02 ps and
-24.98 to +16.08 ps on the lane's view, receive margins 158.4 and 134.3 ps
at SS.

Sign-off (run 24)
-----------------

The pending list of ``3b65367`` still held the two shift-hold rows of run
22, which round 1 had repaired, and sign-off fails a row with nothing under
it. The clone took the list of commit ``973aeb4``, without those rows,
before the top's sign-off started. The top's sign-off (``-j 12``, about 40
minutes) ends::

    OPEN  electrical   12 of 13 items passed, 1100 s
    PASS  slack        39 of 39 items passed, 1102 s
    SIGNOFF OPEN redwing_dpd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============  ==============
figure (sign-off)      run 22          run 24          limit
=====================  ==============  ==============  ==============
setup, worst           +4.60 ps        +11.98 ps       0
hold, worst            -2.87 ps        +0.53 ps        0
hold, shift, SS        -2.87 ps        +18.22 ps       0
hold, shift, TT        -1.14 ps        +10.71 ps       0
slew, worst            --              286.4 ps        320 ps
IR drop VDD / VSS      2.44 / 2.18%    2.44 / 2.18%    2.5%
power at TT            207.0 mW        207.0 mW        --
cell area              2,655 um2       2,607 um2       --
=====================  ==============  ==============  ==============

The worst setup is a transmit output on the lane's view (``u_lane0/tx_q[11]``
to ``tx0_q[11]``) and the worst hold a shift-mode path at FF inside the
register file. The one open item is the port buffer check, the 'tool:' row
of the pending list (536 ports), and ``make port-buffers`` passes.

Other own checks (run 24)
-------------------------

The floorplan and scan check on both final databases, SLVT share (lane
9.1%, top 0.8%), lane utilization, four-state reset, scan shift through all
18 chains and the port buffer check across both netlists (686 ports, one
buffer each) pass.

``make signoff`` ran in 2 h 26 min (8,776 s) and ended with an error, from
the clock figures at FF in ``flat-func-FF``. In the same clone, beside the
flow, ``make build/handoff/dpd_lane/manifest.txt THREADS=2 RUN=24`` built the
lane's views once its final database was written (130 s), and ``make handoff
THREADS=3 RUN=24`` the top's beside its sign-off (160 s). Both manifests name
the run and commit::

    Hand-off views of redwing_dpd

    commit  3b65367d063f57d9efb6537205d3823161a99ca9
    run     24

CI (``make ci``, 7 checks) passed on ``3b65367`` in 475 s.

Mutant survivors (run 25)
-------------------------

Run 24's sign-off passed the mutant bars at both levels with survivors: 21
and 28 in the lane, 5, 17, 98, 101 and 108 at the top. Run 25 is the bench
alone (``signoff run --only mutants`` at each level, on the same draw) after
two bench changes:

- Survivor 21 holds bit 0 of the lane buffer's synchronized write pointer
  at 0 in its fill count, so an odd pointer reads one entry short. The
  ``errors`` run now walks every lane's fill by its receive clock's phase
  until overflow, then holds it at one entry (no error expected) and at none
  (underflow alone expected, ``BUF_ERROR`` 0x00FF).
- Survivor 28 drops a carry in the envelope CORDIC's fifth iteration. The
  ``power`` run now opens with 16 held samples, picked so that this carry
  decides the last bit of the envelope, with the identity set active, and
  expects each ``POWER_AVGn`` to equal the envelope that the bench computes
  by the specification's twelve-iteration CORDIC.

The lane then catches 30 of 30 (20 of 20 in control logic) and the top stays
at 28 of 30 (17 of 20). The five survivors at the top change no port:

- 5 flips bit 20 of a carry-save sum whose rows add modulo 2^22, while only
  bits 19 to 0 of that candidate are read.
- 98 holds the buffer controller's ``waiting`` high, which repeats the start
  pulse only while every lane's read side already runs, and a restart or
  reset sets ``waiting`` again on the same edge.
- 101 leaves ``valid_line`` out of the lane's reset. It is flushed by zeros
  within 14 reset edges, and a core reset lasts at least 18 edges at the
  lane (16 cycles at the pin, as the integration notes require, plus the
  synchronizer).
- 108 leaves ``swap_delayed_twice`` out of reset. It takes the cleared
  ``swap_delayed`` on the second reset edge, and a lane reset always lasts
  two edges or more.
- 17 holds the memory access unit's ``idle`` at 1, so the AXI slave accepts
  an access up to about 12 ``core_clk`` edges sooner after a reset. A trial
  outside the repository (14 core-reset and 5 ``cfg_rst_n`` cases) gave the
  same responses and data, 0 to 12 edges earlier. The interface
  specification gives no cycle count for the first access after a reset, so
  no test can hold it to one.

The runs changed were run on the unchanged RTL at both levels (bench 24 of
24 at the top, 15 of 15 in the lane).
