Functional ECO: the CMD answer at the core reset
================================================

Release 1.1 decided the answer to a CMD write from the slave's own copy of
the core reset, a ``cfg_clk`` flop that lags the core registers by one
``cfg_clk`` cycle. A command that met the core reset so that the reset reached
the sequencer on the very edge that would take the command (k = -1 in the
interface specification's table) was dropped by the core side and still
answered OKAY. Release 1.2 fixes this as a functional ECO on release 1.1's
final database, without touching the lane.

The fix
-------

``eco/command_taken.patch`` adds one ``core_clk`` flop, ``command_taken``,
which samples ``core_reset_n & locked`` on every core edge. On the edge that
takes a command it holds exactly the condition under which the sequencer, the
capture unit and the buffer controller act, and the slave reads it on the next
``cfg_clk`` edge to answer the command: OKAY when the core side took it,
SLVERR when the reset dropped it. Nothing else in the RTL changes. The frozen
RTL, bench, SDC and flow scripts stay as they are, and make applies the patch
to a copy in ``build/redwing_dpd_eco1/rtl``.

At k = -1 the reset reaches the sequencer on the edge that takes the command.
The update does not run, but the registers that latch the lane powers at a
trigger have no reset, so an UPDATE still loads P_LATCHED. Release 1.2
answers it SLVERR, and the interface specification now names that one effect
of a dropped command.

The failing test
----------------

The bench's twelfth run, ``command_reset`` (``eco/command_reset_bench.patch``
on a copy of the bench), offers CMD.UPDATE and CMD.CAPTURE with ``core_rst_n``
falling before each edge from C-4 to C+4 and checks the answer, its edge,
P_LATCHED, the capture memories, the done events and the first access after
the release against the table. A second sweep offers CMD.UPDATE on each
``cfg_clk`` cycle from two before to three after the one in which the slave
stops seeing the reset, on both parities of the ``cfg_clk`` count. On release
1.1's RTL (``make eco-bench-frozen``, run in CI) it fails at k = -1 alone::

    BENCH FAIL [command_reset] edge 34453: k -1: CAPTURE answers OKAY on edge C+2, expected SLVERR on edge C+2
    BENCH FAIL [command_reset] edge 74361: k -1: UPDATE answers OKAY on edge C+2, expected SLVERR on edge C+2
    BENCH FAIL [command_reset] 2 failures

It stays a listed miss of release 1.1. On the patched RTL all twelve runs
pass. The run was written from the specification, and its first version
failed at k = -1 on the patched RTL too, because the specification then said
that a dropped command has no effect. That is where the P_LATCHED effect
above was found.

The patch on the database
-------------------------

``make`` (``eco.mk``) takes release 1.1's final database, which run 28 built
again from a clean checkout, through these stages:

=====================  ===============================================  ========
stage                  what it does                                     time
=====================  ===============================================  ========
synthesis              the patched RTL with the top's own settings      23 s
cones                  compares every register's input cone of both     6 s
                       syntheses, by structure and then on 8,192
                       random patterns
patch                  copies the changed cones, sweeps dead gates,     78 s
                       places the new cells with every start cell
                       locked, stitches and clocks the new flop
route                  incremental global route of the touched nets,    15 min
                       detailed route, fill
checks                 extraction, both modes at SS and FF              1 min
final, GDS             views, parasitics and GDS                        2 min
=====================  ===============================================  ========

Times are run 28's at 12 threads. The cone comparison finds one changed
register (``u_axi_slave.s_axi_bresp[1]``) and one new one
(``command_taken``) among 4,220. The other 613 cones that synthesis built
differently agree on all random patterns, and sign-off's ``equiv`` proves the
ECO netlist against the patched synthesis.

==================================  ====================================
figure                              run 28
==================================  ====================================
cells added                         75 (74 gates, 1 scan flop)
gates removed                       7
start cells moved or resized        0
fillers removed, placed again       222 removed, 18 placed in the gaps
nets touched by the patch           112 (75 new)
nets rerouted (sign-off)            160
detailed route markers              360, 112, 116, 4, 4, 0
==================================  ====================================

The new flop stands next to ``s_axi_bresp[1]``, takes its clock from the
leaf of its nearest ``core_clk`` register (``clknet_leaf_119``, now 13
sinks), and sits in scan chain 1 between ``u_capture.in_loaded`` and
``u_capture.in_write`` (position 986, so chain 1 holds 1,158 flops).

The first route left the 75 new nets open without a marker. They were made in
the patch session, the incremental global route never saw them, and the
detailed router routes only nets with guides. The trial sign-off found them
(LVS: 75 opens). The route stage now makes each new net again inside the
incremental route and stops if any touched net has no guides. On run 28's
patch database, a global-route session that only joins each net to one of
its pins again leaves 75 of the 112 touched nets without guides, which that
check stops on; with the nets made again, none is left.

The flow's checks on the extraction (ps):

==============  =============  =============  ============  ============
mode, corner    setup, 1.1     setup, ECO     hold, 1.1     hold, ECO
==============  =============  =============  ============  ============
func SS         22.14          22.14          21.81         23.77
func FF         88.73          88.55          3.42          3.89
shift SS        1778.97        1777.40        19.00         20.11
shift FF        2026.97        2026.20        3.40          2.39
==============  =============  =============  ============  ============

No repair round was needed, so the base flow's repair, which cannot legalise
new cells on a filled database (DPL-0036 in a trial), did not run.

Sign-off (run 28)
-----------------

Run 28 is one build folder, started empty. At commit ``1333f82`` it built
release 1.1 from nothing (``make -j2 signoff-lane top-final THREADS=10``,
``EXIT 0 in 4490 s``), and the lane gave SIGNOFF PASS. The top's final
netlist equals run 27's but for the checkout's path in 511 generated wire
names, and its ECO checks print run 27's lines. Release 1.2 changes no input
of those stages, so their content stamps held. At commit ``384749e`` make
built the ECO (``EXIT 0 in 1114 s``), and at commit ``cbce9e8`` one ``make -j3
signoff THREADS=12 SIGNOFF_FLAGS=--record`` made the bench copy again and ran
both sign-offs and every own check on the ECO's database (``EXIT 0 in 2785
s``). The commits after ``cbce9e8`` change documents, records, the wording
of the pending list and of a comment in the ECO's configuration,
``runs/signoff.csv``, the picture target and CI's ECO check only.

The lane gave SIGNOFF PASS (27 passed). The ECO top gave::

    OPEN  electrical   12 of 13 items passed, 1319 s
            fail port_buffers: 536 ports meet logic with no buffer or pad between ... [open: tool: ...]
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 160 (at most 150) [open: ...]
    SIGNOFF OPEN redwing_dpd_eco1 (not signed off): 28 passed; open: electrical, goals; not applicable: antenna, rebuilt, faults, record

==========================  ==============  ==============
figure                      release 1.1     release 1.2
                            (run 27)        (run 28)
==========================  ==============  ==============
setup slack                 +11.98 ps       +11.98 ps
hold slack                  +3.40 ps        +2.39 ps
                            (shift, FF)     (shift, FF)
power at TT                 207.03 mW       207.03 mW
IR drop, VDD                2.44%           2.44%
cell area                   2,603.46 um2    2,609.53 um2
placed cells (sign-off)     16,044          16,112
stock DRC markers           109,612         109,676
wire length                 477,215 um      477,633 um
bench runs                  11              12
coverage, lines/branches    99.6%/98.7%     99.6%/98.9%
mutants, all/control        93.3%/85.0%     93.3%/85.0%
==========================  ==============  ==============

``frozen`` passes all seven items against release 1.1's final database, with
the new flop and the seven swept gates listed under ``except``. ``equiv``
proves the ECO netlist against the patched synthesis and ``rtl`` against the
patched RTL. Hold at FF in shift mode fell by 1.0 ps, on an AXI input whose
budget follows the clock arrival that the new sink moved.

Every own check passes on the ECO's database, and of the 257 ``RESULT``
items only clock figures and slacks moved, none by more than 1.5 ps:
``cfg_clk`` +18.55 ps at SS (+17.80) and -10.19 ps at FF (-10.64),
insertion 576.64 and 368.55 ps, block skew 65.59 and 46.34 ps, flat hold in
shift mode at FF +2.39 ps (+3.41) and in func mode at FF +3.89 ps (+3.42).
Both window tables, the SRAM pins, the receive skew, port buffers (686
ports), four-state reset, SLVT share and the floorplan and scan check give
run 27's figures. Scan shift passes through all 18 chains, the top's now
1,158 and 1,158 flops long.

``make handoff THREADS=8 RUN=28`` delivered both levels' views in 199 s,
the top's from the ECO, with each mode's timing exceptions and their reasons
beside the written SDC. The top's manifest reads::

    commit  cbce9e89f3ae51c5d01884cdd1437bc7d0b3cc9a
    run     28
    eco     eco1, functional ECO on release 1.1 (commit c4af62c)

``runs/signoff.csv`` was set aside during the hand-off, since the recorded
file makes the clone differ from its commit, and the ECO top's rows were
added to the committed file afterwards.

What was not checked, and what is open
--------------------------------------

This list is run 28's. Record 23 takes up its first two items: run 29
routes the touched nets with every other net held, reroutes 122 nets, and
is one ``make signoff`` from an empty folder at one commit.

- ``nets_rerouted`` misses its goal, 160 against 150. The bound was set from
  the patch's 112 touched nets and a few neighbours, after the route but
  before sign-off counted it. The
  detailed router also rewired 41 neighbouring nets, 30 of them the
  ``cfg_clock`` and ``core_registers_clock`` roots and delay chains, which
  stand about 6 um from ``s_axi_bresp[1]``, around which the cone is placed.
  The clock tree's cells, places and sinks are unchanged (``frozen``), and
  the clock checks pass. A second route, with the patch's target moved 20 um
  clear of the clock root's drivers (a trial change to the patch stage, in a
  copy of run 27's build folder, not committed), was worse: 180 rerouted nets,
  63 of them neighbours and 29 the same clock nets. So every detailed route
  of the top rewires those clock nets wherever the patch stands, and the next
  attempt is to hold them as special nets while the patch is routed. The goal
  stays at 150 and the item is in ``signoff/pending``.
- Run 28 is not one ``make signoff`` from an empty folder at a single
  commit: release 1.1's stages were built at ``1333f82`` and the ECO at
  ``384749e`` in the same folder before ``make signoff`` ran at ``cbce9e8``.
  Their inputs are the same at all three commits, which the content stamps
  confirmed by running nothing again.
- The 613 cones that synthesis restructured rest on ``equiv``'s proof of the
  whole netlist, not on the cone comparison.
- The bench cannot see a taken CAPTURE that the reset stops before edge C+6,
  nor the partial shadow writes of a taken UPDATE, since the reset returns the
  lanes to the identity set.
- No ``CMD.BUF_RESTART`` meets the core reset in the bench.

Mutant survivors
----------------

The patched RTL and bench give the same draw and the same five survivors at
the top as release 1.1 (5, 17, 98, 101 and 108; the ECO configuration's
mutants check, 28 of 30 and 17 of 20). None of them is caught by the new
run, so the argument of record 19 stands for each. For 17, which holds the
memory access unit's ``idle`` high, the release sweep above was run on a copy
of the patched RTL with the mutant in place: all twelve runs pass, and the
only differences are answer edges (OKAY on C+2 for C+4 in one case, a take on
R+10 for R+12 in another). A command that the slave passes on early is taken
on edge R+9 at the soonest, after the core side has locked, so it is never
dropped, and the specification fixes neither edge.
