Functional ECO routed with its neighbours held (run 29)
=======================================================

Record 22 left the ECO top's own goal of at most 150 rerouted nets missed at
160. The detailed router, run on the patched database, routed the 112 nets
that the patch touches and rewired 41 more, 30 of them at the ``cfg_clock``
and ``core_registers_clock`` roots. A second route with the patch placed 20
um clear of those roots rewired 180. This record is the third attempt, which
holds every other net while the patch is routed, and run 29, one ``make
signoff`` from an empty build folder at commit ``85b8d2d``.

The held route
--------------

The route stage is now four scripts in ``flow/eco1``, driven by
``held_route.sh``:

=================  ==========================================================
script             what it does
=================  ==========================================================
``route.tcl``      on the patched database: the incremental global route of
                   the touched nets, fill, and the database, DEF and route
                   guides that the rounds start from
``held_route.tcl`` a scratch session from the DEF: every routed signal net
                   that is not being routed becomes special, its wire redrawn
                   as special wiring of the same shapes, so the detailed
                   router can neither rip it up nor move it; the router then
                   routes the touched nets
``splice.tcl``     copies the routed nets' wires op by op into the patched
                   database, decodes each copy again and compares it with its
                   source, and checks antennas
``region_check``   the router's checker in the routed nets' region, once on
                   the patched database before the splice and once after it,
                   each in a session of its own
=================  ==========================================================

A round whose route ends with markers releases the held nets that they name
to the next round, in which those nets keep their wires and guides and may
be rerouted. Once the route ends clean, the markers that the splice added are
read: a corner spacing marker at a routed corner becomes a blockage over its
gap, and the next round starts from the spliced layout and routes again only
the nets at those corners; the held nets in any other new marker are
released. The stage ends when no new marker names a held net and none is a
corner spacing marker, and fails after ten rounds. New markers between routed
nets alone, which the router ended clean on, are counted and left to
sign-off's routing check.

What the trials found
---------------------

The trials ran on copies of run 28's build folder (not committed), at 4 to 6
threads.

- From the database, the scratch route ran 21 minutes and then stopped with
  a crash (signal 11 in ``dbITerm::setAccessPoint``, while the router wrote
  its access points back). From the DEF it runs, as the tool notes on ECOs
  say.
- The router reads the guides of special nets too, and stopped with DRT-0218
  on the held nets' old guides, so those are cleared.
- The first round ends with 7 markers, shorts on M2 beside the new cells,
  which name three held nets. Released, they route clean in the second
  round.
- A trial sign-off of ``frozen``, ``goals``, ``lvs`` and ``routing`` on that
  splice: ``frozen`` passed all seven items, ``lvs`` passed, and
  ``nets_rerouted`` read 122. ``routing`` failed on 9 corner spacing markers
  (M2 and M3, 20 nm between convex corners), each between a routed and a held
  net. The router keeps routed wires at the plain spacing from special
  wiring, not at the corner spacing.
- Releasing the held net of each such marker spread the reroute: over five
  rounds the splice added 12, 7, 5, 2 and 6 markers, and 30 nets were
  released (138 routed).
- Drawing the held shapes on M2 and M3 2 nm wider left 157 markers against
  pins after the first round's 20 iterations.
- Blocking each corner's gap and routing every touched net afresh each round
  moved the conflicts: 9, 5, 2, 3 and 3 corners over five rounds. One more in
  the second round was taken for a marker between routed nets, since the held
  net's type was not SIGNAL; held nets of every type but supply now count.
- Checking twice in one session read stale wiring (49 shorts that a fresh
  session did not see), so each check has a session of its own.
- With each round starting from the last splice and routing again only the
  nets at newly blocked corners, the trial ended in its fourth round: 10
  corners blocked, then 4, then none, with 115 nets routed (the 112 touched
  and the 3 released). The flow's checks on its extraction passed at round 0,
  with hold at FF in shift mode at +1.87 ps (+2.39 ps in run 28). A trial
  sign-off of ``frozen``, ``goals`` and ``routing`` on it passed ``frozen``
  (7 of 7) and ``routing`` (6 of 6), and ``nets_rerouted`` read 122.

Run 29
------

Run 29 is one build folder, started empty, at commit ``85b8d2d``: ``make -j2
signoff THREADS=7 SIGNOFF_FLAGS=--record`` built release 1.1 from nothing,
applied the ECO and signed off the lane and the ECO top with every own check
(``EXIT 0`` after 6 h 7 min, 22,013 s). An earlier start of the same command at the same commit was stopped
with its machine during the top's sign-off; its figures up to there were the
same to the line, and none of them is used here.

The held route (7 threads) took 38 minutes, about 10 a round:

=====  ========  =======  ===========  =======  ===============  ===========
round  released  router   nets         markers  corners blocked  between
                 markers  spliced      added                     routed nets
=====  ========  =======  ===========  =======  ===============  ===========
0      0         7        --           --       --               --
1      3         0        115          12       10               2
2      3         0        115          6        4                2
3      3         0        115          2        0                2
=====  ========  =======  ===========  =======  ===============  ===========

Round 0's seven markers named three held nets, which round 1 released. From
round 1 on, the markers added are counted against the guided database before
the splice; round 3 added no corner spacing marker and named no held net, so
the stage ended there. The two markers that every round leaves between routed
nets alone are the router checker's end-of-line keep-out and minimum width on
M3 at (315.95, 171.58) um.

The flow's checks on the extraction passed at round 0 (ps; release 1.1's
final round, as run 29 built it, in brackets). Run 28's ECO, routed without
held nets, gave +2.39 ps of hold in shift mode at FF.

==============  ===================  ================
mode, corner    setup                hold
==============  ===================  ================
func, SS        +22.14 (+22.14)      +23.86 (+21.81)
func, FF        +88.93 (+88.73)      +3.22 (+3.42)
shift, SS       +1777.55 (+1778.97)  +20.55 (+19.00)
shift, FF       +2025.28 (+2026.97)  +1.87 (+3.40)
==============  ===================  ================

The lane gave SIGNOFF PASS (27 passed). The ECO top gave::

    OPEN  electrical   12 of 13 items passed, 2395 s
            fail port_buffers: 536 ports meet logic with no buffer or pad between ... [open: tool: ...]
    PASS  routing      6 of 6 items passed, 4490 s
    PASS  drc          3 of 3 items passed, 6240 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN redwing_dpd_eco1 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

``goals`` read 75 cells added, 7 removed, none moved or resized, and 122
nets rerouted against at most 150; ``frozen`` passed all seven items against
release 1.1's final database. ``routing`` found no open among 18,041 signal
nets, no short and no rule violation. Against run 28, ``runs/signoff.csv``
changed in two rows only: hold from +2.392 to +1.874 ps (``s_axi_wdata[12]``
into ``u_axi_slave.access_data[12]`` in shift mode at FF) and wire length from
477,633 to 477,641 um. Setup stays +11.98 ps, power 207.03 mW, cell area
2,609.53 um2.

The own checks printed 339 ``RESULT`` lines: 235 judged, all passed, and
104 figures. Insertion over every register of both levels is 577.19 ps at SS
and 368.99 ps at FF, block skew 66.11 and 47.04 ps, ``cfg_clk`` +18.23 and
-10.41 ps from the registers' mean, the SRAM pins -21.15 to +1.03 ps from
their aim at SS and +2.30 to +20.02 ps at FF, each lane's skew 31.42 ps at SS,
``rx_clk`` skew 2.97 ps, receive margins 158.43 and 134.31 ps at SS, and flat
hold +1.87 ps in shift mode at FF and +3.22 ps in func mode at FF. Port
buffers found one at each of the 686 switching ports.

``make handoff THREADS=8 RUN=29`` then delivered both levels' views in 6 min
7 s, the top's from the ECO, with ``runs/signoff.csv`` set aside so that the
clone matched its commit; the recorded rows were added to the committed file
afterwards. The top's manifest reads::

    commit  85b8d2ddf024c90d5086844a8bf5dac681ae9b88
    run     29
    eco     eco1, functional ECO on release 1.1 (commit c4af62c)


What was not checked, and what is open
--------------------------------------

- The port buffer item stays open as a fault of the tool, as in every top
  sign-off since run 24; ``make port-buffers`` stands in and passes (686
  ports).
- The router's own checker leaves two markers between routed nets alone, an
  end-of-line keep-out and a minimum width on M3 at (315.95, 171.58) um,
  in every round; the stage counts and accepts them. Sign-off's ``routing``
  and ``drc`` do not report them. Why the router ends clean on a layout that
  its checker marks was not traced.
- Sign-off counts 122 rerouted nets where the stage spliced 115. The seven
  more were not named here; the goal of at most 150 holds either way.
- Hold at FF in shift mode fell from +3.40 ps (release 1.1) to +1.87 ps, on
  the AXI input whose budget follows the clock arrival that the new flop
  moved; it is the block's smallest margin. Run 28 gave +2.39 ps.
- The stage's blockages are drawn in the scratch session only; the released
  and rerouted nets keep their own guides, so a patch that needs more room
  than the holes round its cells may not settle in ten rounds.
- The held route takes about 10 minutes a round at 7 threads, four rounds
  here, where run 28's single route took less; the trial that crashed on the
  database (signal 11 in the router's access point writer) was not reported
  upstream or traced further, and the stage reads the DEF instead.
- Sign-off's bench, coverage and mutants checks passed again in run 29;
  the README rows that name run 28 (bench, coverage, mutants, size, SLVT
  share, IR drop, the window tables, scan and reset) were not compared with
  run 29's figures line by line.

