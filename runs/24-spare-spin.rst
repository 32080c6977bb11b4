Release 2.0: spare cells and the CMD answer in the RTL (run 30)
===============================================================

Release 1.2 was signed off with no spare cell in either level, so any fix
after the base layers would have needed every mask again. Release 2.0 is the
next base-layer spin. Its RTL is release 1.2's functional ECO folded in
(commit ``d281b53``: the CMD answer taken from the edge that takes the
command, and the bench's ``command_reset`` run), and both levels carry spare
groups placed by a stage of their own. ``make signoff`` now builds both
levels from the RTL with no ECO chain. Release 1.2's ECO level has left
HEAD, and its scripts stay in ``flow/functional_eco`` for the next change.

The spare stage
---------------

``flow/spares.tcl`` runs between global and detailed placement. It puts one
group of 11 cells on each point of a regular grid over the level's core
(specification, Spare cells), drops a point that falls on a block, a halo,
the core edge or a clock root, and ties every input to the group's own tie
cells. The gates, ties and tie nets are dont_touch and the flop is left free.
Detailed placement legalizes the groups with the rest, and the placement
stage then holds every spare FIRM.

The first lane build tied only the inputs that the LEF types SIGNAL, which
left every spare flop's clock pin open, since the LEF types it CLOCK.
Sign-off's early run on that placement failed ``constrained`` with 40
registers clocked in no mode, and the new spare check failed its ties and
flops. With the clock pin tied low (commit ``da25e62``) the same early run
passed ``constrained`` (19 of 19), so the spare flops need no entry in
sign-off.

A trial of the top's first grid, rows 62 um apart, gave 35 groups, 2.4% of
the logic cells at global placement. One row in the lanes' channels and one
across the middle of the band (96 um apart) gave 20 groups and kept every
logic cell within 61 um of one, so the top's aim is 65 um.

========================================  ==============  ==============
spare check on the final database         lane            top
========================================  ==============  ==============
groups, all complete                      40              20
spare cells (11 a group)                  440             220
logic cells without spares                28,135          16,019
share                                     1.56%           1.37%
largest distance to a complete group      8.995 um        60.418 um
aim                                       10 um           65 um
worst group centre from its grid point    0.660 um        0.138 um
spare inputs tied, outputs open           760, 360        380, 180
========================================  ==============  ==============

Every spare is FIRM on both final databases, and the scan report lists 40
spare flops in the lane and 20 at the top beside the 18 and 8
synchronizers.

Run 30
------

Run 30 is one build folder, started empty in a clone:

1. ``make lane-final THREADS=7`` at ``da25e62`` built the lane to GDS and its
   views.
2. ``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record`` at ``0470751``, the
   release commit, found every lane stage's stamp unchanged (the commits
   between change no input of a lane stage), built the top from its RTL,
   and ran both sign-offs and every own check.
3. ``make handoff THREADS=8 RUN=30`` delivered both levels' views. It ran from a second clone at ``0470751`` with
   ``FINAL_dpd_lane`` and ``FINAL_redwing_dpd`` pointed at run 30's final
   folders, in 464 s, and each manifest names ``0470751``, run 30 and the
   spare list.

No one command built the whole release from an empty folder, and run 30 is
the only build of release 2.0.

The lane's ECO stage passed at round 0. The top's needed two rounds, where
run 27's needed one::

    ECO func SS setup -148.53 hold 18.48 slew 29 capacitance 0 clock 80.93
    ECO round 0: miss 527.42
    ECO func SS setup -38.05 hold 26.06 slew 0 capacitance 0 clock 0.00
    ECO round 1: miss 77.49
    ECO func FF setup 4.89 hold 6.15 slew 0 capacitance 0 clock 0.00
    ECO func SS setup 7.78 hold 27.35 slew 0 capacitance 0 clock 0.00
    ECO shift FF setup 1967.73 hold 5.65 slew 0 capacitance 0 clock 0.00
    ECO round 2: every check passes

Round 1's miss was two capture paths. The read data of the west capture SRAM
(``u_capture_in_ram``, at the core's west end) runs about 320 um to the
capture unit near the middle of the band, and ``rd_out[11]`` drove that
wire unbuffered (72 fF, 660 ps) to ``u_capture.in_word[11]``, -38.05 ps at
SS. Round 2's ``repair_design`` found the net's slew over its limit and put
two buffers on it, and its routed extraction met every check. Each round's
detailed route ends with no marker of the router's checker, at both levels.

Sign-off
--------

The lane's sign-off ends::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's sign-off passed every check but the port buffer item of
``electrical`` (12 of 13), the 'tool:' row, with 39 of 39 slack items; its
worst hold is +5.6 ps in shift mode at FF, from ``scan_in[1]`` (+1.87 ps on
``s_axi_wdata[12]`` in release 1.2). It ends ``SIGNOFF OPEN redwing_dpd (not signed off): 28 passed; open:
electrical``. Its worst setup is +4.9 ps, the west capture SRAM's read path
(``rd_out[0]`` to ``u_capture.in_word[0]``) at FF, the net that the ECO's
second round buffered.

``check-final`` failed in the ``make signoff`` of run 30: the floorplan and
scan check counted the 40 spare flops of the lane as flops that should have
been scan flops. Commit ``1f2947e`` counts them apart, beside the
synchronizers, and the fixed check passed on both final databases of run 30
(lane 2,913 scan flops, 18 synchronizers, 40 spare flops; top 2,316, 8 and
20). The other own checks passed in that run: 249 judged RESULT lines, the
235 of release 1.2's set and the 14 of the spare check, with 108 figures.

Compared with release 1.2
-------------------------

Release 1.2's figures are run 29's (its top is the ECO level's) and, for the
rows that its README gave from run 28, run 28's.

=========================================  ====================  ====================  =====
figure                                     release 1.2           run 30                note
=========================================  ====================  ====================  =====
lane setup, sign-off                       +16.72 ps             +14.87 ps             a
lane hold, sign-off                        +8.12 ps              +8.50 ps
lane power                                 16.70 mW              16.69 mW
lane IR drop, VDD / VSS                    0.38% / 0.40% (28)    0.38% / 0.44%         b
lane cell area                             4,051.7 um2           4,098.9 um2           c
top setup, sign-off                        +11.98 ps             +4.89 ps
top hold, sign-off                         +1.87 ps              +5.6 ps
top power                                  207.03 mW             207.02 mW
top IR drop, VDD / VSS                     2.44% / 2.18% (28)    2.44% / 2.18%
insertion, SS / FF                         577.2 / 369.0 ps      562.2 / 363.9 ps      d
block skew, SS / FF                        66.1 / 47.0 ps        81.7 / 60.5 ps        d
lane skew, SS / FF                         31.4 / 18.1 ps        34.3 / 19.8 ps        e
``cfg_clk`` offset, SS / FF                +18.2 / -10.4 ps      +14.7 / -15.3 ps      d
SRAM pins from their aim, SS               -21.2 to +1.0 ps      -14.7 to +1.9 ps      d
SRAM pins from their aim, FF               +2.3 to +20.0 ps      +2.9 to +18.8 ps
``rx_clk`` skew, SS / FF                   2.97 / 2.69 ps        2.16 / 1.59 ps
transmit window flat, SS                   -38.3 to +8.8 ps      -39.1 to +9.8 ps
transmit window flat, FF                   -20.3 to +8.6 ps      -20.7 to +9.1 ps
transmit window on the view, SS            -45.4 to +18.0 ps     -46.3 to +18.2 ps
transmit window on the view, FF            -25.0 to +16.1 ps     -25.4 to +16.1 ps
receive margins flat, SS                   158.4 / 134.3 ps      160.4 / 132.7 ps
``txN_clk`` latency, SS                    523.5 to 543.3 (27)   498.7 to 529.8 ps     d
=========================================  ====================  ====================  =====

a. The lane's worst setup path is now inside the output unit
   (``output_unit.negative_i[5]`` to ``sum_i[14]``, +14.87 ps). Its transmit
   outputs, the worst paths of release 1.2, improved to +20.27 ps. The 440
   spare cells take 1.2% of the cell area among the datapath's cells, and the
   move is within 2 ps.
b. Power is the same to 0.02%, and VDD's drop too. VSS's worst node is a cell
   at the core's east edge, (65.178, 54) um. Run 28's worst node was not
   kept, so the 0.04 point rise was not traced to a cell.
c. 440 spares of 4,098.9 um2 in all; the rest of the cell area is within
   0.1%.
d. The lanes' ``core_clk`` arrivals from the trunk now spread wider: the
   forwarded clocks, which follow each lane's ``core_clk`` pin, leave 498.7
   (lane 0) to 529.8 ps (lane 5) after ``core_clk`` at SS, against 523.5 to
   543.3 ps in run 27, and the lanes' mean insertion runs from 514.8 to
   548.5 ps. The latest register is 15 ps earlier and the earliest, at
   480.5 ps, sets a skew 15.6 ps larger, still within 100 ps. The top's
   register tree and ``cfg_clk``, which the ECO trim balances to the lanes'
   mean, and the SRAM pins moved with it. Why the trunk's branches parted by
   about 11 ps more was not traced.
e. Each lane's own tree, and so its skew, changed with the lane's placement.

What was not checked, and what is open
--------------------------------------

- The port buffer item stays open as a fault of the tool, as in every top
  sign-off since run 24, and ``make port-buffers`` stands in.
- The release was built in one folder by two commands at two commits, with
  the lane's stages shared by content (above), and not by one ``make
  signoff`` from an empty folder.
- The top's ECO stage needs its second round, on a capture read path that
  the flow leaves unbuffered until the routed extraction shows it. Release
  1.1's build met it in one round; which difference in placement left the
  net unbuffered was not traced.
- The lane's VSS drop rose from 0.40% to 0.44% of the supply at an unchanged
  power; the worst node is a cell at the core's east edge (65.178, 54) um,
  and run 28's worst node is not kept, so the rise was not traced to a cell.
- No spare was wired in: the metal-only ECO procedure of the specification
  has not been run on this release.
