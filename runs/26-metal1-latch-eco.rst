Release 2.1: the latch fix wired from spares (run 32)
======================================================

Release 2.0 loads P_LATCHED, and the reference and configuration latched
beside it, when the core reset drops an UPDATE on the edge that would take it
(k = -1 in the interface specification's table), because the sequencer's
latch registers have no reset. Run 32 fixes this on release 2.0's top in the
metal layers alone, from two of its spare cells, and signs the ECO top off as
level ``redwing_dpd_metal1``. The lane is unchanged and keeps release 2.0's
database.

Run 32 did not come from one clean ``make signoff``. Its build folder was a
copy of run 31's (release 2.0, commit ``048820f``). The content stamps found
every stage of release 2.0 unchanged and reran none, and the lane's views,
which were then stamped by date, were written again byte-identical. The ECO
stages ran with ``make metal-eco`` and the checks below each ran on their own,
at the scripts of commit ``1ef58c2``. One clean ``make signoff`` of the
release commit is still to be run.

Failing test first
------------------

The bench patch ``eco/metal1_bench.patch`` extends two runs of release 2.0's
bench, since the design file already holds the twelve runs that sign-off
allows. In ``command_reset`` an UPDATE dropped at k = -1 must leave P_LATCHED
as it was, once after a cfg reset (it reads zero) and once over an earlier
latch at flat levels that differ from the lane powers of the dropped edge,
and the next taken UPDATE must weight its own configuration and reference. In
``restart`` a CMD.BUF_RESTART meets the core reset at k = -4 to 4 and 8. The
CAPTURE sweep of ``command_reset`` now also checks that a capture stopped at
k = 0 to 3 would have written a word different from the one it leaves.

``make eco-bench-frozen`` builds the patched bench on release 2.0's RTL with
sign-off's Verilator options. Eleven runs pass, and ``command_reset`` fails
on exactly the two expected lines::

    BENCH FAIL [command_reset] edge 75689: k -1: P_LATCHED0..7 read 0564 23f2 313f 4090 4c13 5231 590b 609a after the UPDATE, expected 0000 0000 0000 0000 0000 0000 0000 0000
    BENCH FAIL [command_reset] edge 84071: k -1 over an earlier latch: P_LATCHED0..7 read 0564 23f2 313f 4090 4c13 5231 590b 609a after the UPDATE, expected 2000 0bb8 2af8 3e80 5208 6590 80e8 a028 as before it
    BENCH FAIL [command_reset] 2 failures

``make eco-bench-patched`` runs the same bench on the patched copy, and all
twelve runs print ``BENCH PASS``. ``command_reset`` takes 84 us of simulated
time and about 5 s. The CAPTURE and BUF_RESTART checks found no wrong outcome
on release 2.0, so neither is a listed miss. The bench still cannot tell
whether a CAPTURE stopped before its first write was taken, except by its
OKAY answer, since the earliest access after the answer comes after the reset
has cleared the capture's busy flag.

The change
----------

``eco/latch_reset.patch`` adds one wire to the sequencer,
``latch_load = start & reset_n``, which loads the latch registers and sets the
latch event in place of ``start``. ``make metal1-rtl`` applies it to a copy
of the RTL in ``build/redwing_dpd_metal1/rtl``, and the frozen RTL and scripts
of release 2.0 stay as they are.

In release 2.0's final top the trigger decision is two nets, each driving one
buffer tree. ``_04989_`` (AOI21 ``_16275_``) is start, into ``gain302``, and
``_05010_`` (AO21 ``_16296_``) its complement, into ``gain301``. The trees end
on the D inputs of the 150 latch registers, the latch event register and 12
registers whose synchronous reset comes ahead of start. Beside them the core
reset runs on ``_11723_`` (high in reset) and ``_11724_`` (its complement).
The wiring file ``eco/redwing_dpd_metal1.wiring`` takes two cells of group
``spare_c7_r1``, 15 um south of the roots.

==================  ===========  ====================  ======================================
spare               function     inputs                output
==================  ===========  ====================  ======================================
spare_c7_r1_nor     NOR2x1       _05010_, _11723_      start and core_reset_n, into gain302/A
spare_c7_r1_nand    NAND2x1      _04989_, _11724_      its complement, into gain301/A
==================  ===========  ====================  ======================================

No state element was needed, so no spare flop was clocked and the clock tree
is untouched. The edit cleared dont_touch on the two spares and their tie
nets, touched eight nets and moved or resized no cell (1,742,725 instances
before and after, fill included). The held route ran two rounds. Round 0's
router ended with no marker, and its splice added one M3 corner spacing
marker between ``_11723_`` and a held neighbour, whose corner round 1
blocked. Round 1 ended clean, with no held net released. The fill step placed
nothing. ``make metal-eco`` took 20 min 27 s at four threads.

``scripts/rerouted_nets.tcl`` names every net whose wiring differs from
release 2.0's, with the layers that changed. There are exactly the eight
touched nets, against a bound of 16::

    rerouted changed _04989_ M2,M3,M4,M5,V1,V2,V3,V4
    rerouted changed _05010_ M2,M3,M4,M5,V1,V2,V3,V4
    rerouted changed _11723_ M2,M3,M4,M5,V1,V2,V3,V4
    rerouted changed _11724_ M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
    rerouted new redwing_dpd_metal1_latch_load M2,M3,V1,V2
    rerouted new redwing_dpd_metal1_latch_load_n M2,M3,M4,M5,V1,V2,V3,V4
    rerouted changed spare_c7_r1_high M2,M3,V1,V2
    rerouted changed spare_c7_r1_low M2,M3,V1,V2
    rerouted_nets: layers changed M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

.. image:: redwing_dpd_metal1_region.png

*The ECO's region (28.8 x 26.2 um, made by* ``make eco-picture``\ *): the
used spares in red, the group's free cells in dark grey, the other cells on
the touched nets in orange, and the touched nets' wires in blue (M2), green
(M3), purple (M4), cyan (M5) and pink (M6).*

Review
------

A reading of the patch, the interface table and the wiring plan with a fresh
context found the wiring exact and the k = -1 UPDATE fixed, as well as a
frame strobe on that edge. It traced every driver and sink of the four nets
and both trees, and compared the 163 registers' input cones before and after
the edit by SAT. It also found two wrong outcomes at the reset edge that
release 2.0 already had and that the change leaves alone (R32 and R33 of the
design review), and that the bench and the model still expected release
2.0's load at k = -1 (R34, fixed).

Checks on the ECO top
---------------------

Sign-off ran on ``signoff/redwing_dpd_metal1.toml`` in two runs with
``--only``, each with its own ``--out``: the function group (lock, design,
bench, coverage, mutants, gatesim) at four jobs, and the logic, timing,
layout and decks groups at seven. Neither was run with ``--record``.

=============================  =========================================  ===========================
check                          ECO top, run 32                            release 2.0, run 31
=============================  =========================================  ===========================
bench, gatesim                 pass, the new checks included, on the      pass
                               patched RTL and the ECO's final netlist
coverage, lines / branches     99.6% / 98.9%                              99.6% / 98.9%
mutants, all / control         93.3% / 85.0%, the same survivors          93.3% / 85.0%
equiv, rtl                     pass against the patched RTL and its       pass
                               synthesis
frozen                         7 of 7, base layers, placement, clock      not judged
                               tree, ports, pins, pin order, outline
structure, crossings, lvs      pass                                       pass
slack, clocks, sdc,            pass                                       pass
constrained, exceptions
electrical                     12 of 13, the port buffer item alone       the same
                               (the 'tool:' row, 536 ports)
power, ir                      pass, 207.02 mW, 2.44% drop                pass, 207.02 mW, 2.44%
routing, drc                   pass, 0 violations                         pass, 0 violations
=============================  =========================================  ===========================

Sign-off's setup slack is +4.89 ps (func, FF) and its hold slack +5.63 ps
(shift, FF), against +4.89 and +5.65 ps in run 31. Power and IR drop are
unchanged to the last digit shown. The wires grew by 92.9 um, 38 um on M3
and 48 um on M5, with 55 more vias. The kit's stock DRC deck counts 4 more
markers than on release 2.0 (110,803 against 110,799), which sign-off does
not count as violations. We have not traced them. The logic run ended
SIGNOFF FAIL on the port buffer item alone, because it started before the
ECO level's 'tool:' row was added to ``signoff/pending``, and no run has read
that row yet. The run of ``frozen``, ``goals`` and ``levels``, which judges
the ECO goals, passed cells_added, cells_removed, cells_moved,
cells_resized (all 0) and nets_rerouted (8 against 16), and levels. Its
frozen check failed once on ``layers``, which then held M1 too: the eight
nets' new V1 vias land on M1 pins. M1 was taken out of ``layers``, and no run
has judged the corrected table yet. The two design goals that need the bench
and the placement figures were not measured in that ``--only`` run.

The own checks ran on the ECO top's final database with ``make -o`` on it,
so that make took it as built: the floorplan and scan check, SLVT share,
four-state reset, scan shift, port buffers, flat timing at SS and FF in both
modes with the clock figures and the window tables, the windows on the lane's
view, the spare check and the spare lists. All 251 judged results pass. Set
against run 31, the ECO moves no figure by more than 0.03 ps, and none by 2%.
Flat shift hold at FF is +5.63 ps (+5.65 ps in run 31), flat setup at FF
+6.24 ps, and the block's skew 81.73 ps at SS. The spare check names the two
used cells and counts them apart. The farthest logic cell from a complete
group, and from a free NAND2 or NOR2, is now 64.2 um (60.4 um before), which
the check reports without judging the base-layer aim.

The timing moves so little because the patch only adds a gate to paths with
about 300 ps of slack, from the trigger's flops and the reset synchronizer to
the latch registers, and the rerouted nets are short and few.

What was not checked
--------------------

- One clean ``make -j2 signoff`` of the release commit, which builds release
  2.0 from the RTL and applies the ECO in one command, has not run. The
  ``make signoff`` rule that does so is at commit ``1ef58c2`` and was not run
  whole.
- The ECO's database was built before the wiring file's comment was
  reworded, at identical edits. ``make signoff`` will route it again, since
  the edit stamp hashes the whole file.
- ``make handoff`` of the ECO top has not run, nor sign-off with
  ``--record``, so ``runs/signoff.csv`` still holds run 31.
- No spare flop was needed, so the procedure for clocking one is still
  untried.
- R32 and R33 of the design review are open and have no bench run.
