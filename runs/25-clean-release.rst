Release 2.0 rebuilt in one make signoff (run 31)
================================================

Record 24 built release 2.0 as run 30 in one folder, but with two commands at
two commits, and the floorplan and scan check was fixed after its run. Run 31
builds the release again from an empty folder, in one ``make signoff`` at
commit ``048820f``, which holds that fix. This record also traces the three
moves that record 24 left open, tries the 'tool:' row again, and runs the
specification's Metal-only ECO procedure once, on the released lane.

Run 31
------

A fresh clone of commit ``048820f``, with ``build/`` linked to an empty
folder, then::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record
    make handoff THREADS=8 RUN=31

``make signoff`` started at 03:22 and ended ``EXIT 0 in 21896 s`` (6 h 5 min). Single-thread
traces and the trial ECO below, at two threads, ran beside it. The lane reached its GDS
in 75 minutes and its sign-off ended at about 05:00. Both levels' detailed routes
ended with no marker of the router's checker, as did the top's two ECO
routes. Every stage printed the figures of run 30. The lane's ECO
passed at round 0, and the top's took the same two rounds::

    ECO round 0: miss 527.42
    ECO round 1: miss 77.49
    ECO func FF setup 4.89 hold 6.15 slew 0 capacitance 0 clock 0.00
    ECO func SS setup 7.78 hold 27.35 slew 0 capacitance 0 clock 0.00
    ECO shift FF setup 1967.73 hold 5.65 slew 0 capacitance 0 clock 0.00
    ECO round 2: every check passes

The two sign-offs end::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN redwing_dpd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is the port buffer check of ``electrical`` (12 of 13),
the 'tool:' row. Both levels' sign-off figures are run 30's: lane setup
+14.87 ps, hold +8.50 ps and 16.69 mW; top setup +4.89 ps (the west capture
SRAM's read path at FF), hold +5.65 ps (shift mode at FF) and 207.02 mW. The
``runs/signoff.csv`` that ``--record`` wrote is the committed file to the
byte, so record 24's comparison with release 1.2 stands for run 31, and the
moves it left open are traced below. The run took 6 h 5 min because ``make
-j2`` started the top's sign-off only after the own checks, 30 minutes after
the top's GDS (07:36 and 08:05).

Every own check passed. The 249 judged ``RESULT`` lines, the 235 of release
1.2's set and the 14 of the spare check, all pass, and with the 108 figure
lines they are run 30's 357 lines to the digit. The floorplan and scan check, which
failed in run 30 on the lane's spare flops, met its targets on both final
databases, with 2,913 scan flops, 18 synchronizers and 40 spare flops in the
lane and 2,316, 8 and 20 at the top.

``make handoff THREADS=8 RUN=31`` ran from a second clone at ``048820f``,
with ``FINAL_dpd_lane`` and ``FINAL_redwing_dpd`` pointed at run 31's final
folders, while the own checks ran, and ended ``EXIT 0 in 443 s``. The top's
folder held links to run 31's final files and its spare list, written by
``scripts/spare_list.tcl`` from the same database before ``make signoff``
reached it; it lists the same 220 cells as run 30's. Each manifest names
commit ``048820f``, run 31 and the spare list. The four layout pictures,
drawn again from run 31's databases, are the committed ones to the byte.

Tool rows tried again
---------------------

Sign-off 1.6d's ``electrical`` group, run alone on run 30's top with its own
output folder, failed the port buffer item on the same 536 ports in 1,247 s,
and run 31's sign-off gave the same. The item stays open with its 'tool:'
row, and ``make port-buffers`` stands in.

The closing notes of the sign-off tool now say that a partition's timing view
must be written in a session for each corner, since with several corners
loaded the fast view gets the slow corner's delays and hides hold misses at
the top. The flow has written the lane's views so from its first commit
(``flow/abstract.tcl``, one OpenROAD session a corner), from an SDC without
``set_driving_cell``, so nothing changed.

Run 30's open items traced
--------------------------

Record 24 left three moves unexplained. We traced each on run 30's stage
databases, its extraction and sign-off's own reports, with single-thread
sessions beside run 31. Release 1.2's databases are no longer kept, so each
trace says what run 30's layout does, and what it cannot say about the
earlier one.

The capture read data
~~~~~~~~~~~~~~~~~~~~~

Record 24 said that round 2 of the top's ECO buffered the west capture SRAM's
read net. It did not. The net ``capture_in_read_data[11]`` runs from
``u_capture_in_ram`` at x = 12 um to one NAND2 of the capture unit's read
multiplexer at x = 331 um, 367 um of wire with no buffer, at every stage from
global placement to the final database. None of the 256 read nets of the two
capture SRAMs drives a buffer, and every one is over 100 um long, up to
371 um at the west SRAM and 284 um at the east one. Round 2's two buffers went on two other nets with slew misses.
Round 2 met the two capture endpoints with a pin swap on that NAND2 and a
flavour swap on the NAND2 of bit 0.

=====================================  ===============  ===============
``capture_in_read_data[11]``           placement        final
=====================================  ===============  ===============
wire length (half perimeter)           367.2 um         367.2 um
load                                   61.2 fF          54.7 fF
slew at the NAND2                      45.0 ps          41.2 ps
SRAM pin to NAND2 output, SS           397.6 ps         183.0 ps
=====================================  ===============  ===============

The SRAM's Liberty view gives its read pins a constant delay and a slew that
grows with load alone, 9 to 227 ps over 5 to 500 fF, so a long wire on them
shows no slew or capacitance miss, and ``repair_design`` has nothing to
repair. The wire's cost is delay alone, which the placement estimate counts
at over twice the routed figure, and which setup repair took as met with
ideal clocks. The read multiplexer sits with the capture unit in the middle of
the band, because the SRAMs stand at the core's ends (Floorplan) and each
multiplexer bit has one SRAM pin and many logic pins. Sign-off's worst setup
path at the top, +4.9 ps at FF, is this net's bit 0.

The lanes' clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane's ``core_clk`` pin is reached through the same six trunk cells, all
BUFx12 SLVT, and no balance delay cell lies on a lane's path. At SS the pins
see the clock from 278.7 ps (lane 0) to 310.5 ps (lane 5), and the lane's own
tree adds 236 to 239 ps to its latest register, in the order of the pin's
slew. The spread comes from the trunk's routed wires.

- The east level-0 branch runs straight on M4 at y = 106.04 um. For its last
  82 um it lies on the next track to ``capture_out_read_data[9]``, the east
  capture SRAM's unbuffered read data (above). That neighbour couples 9.2 fF
  and gives the branch 27.2 of its 63.8 ps of wire delay; the west branch has
  49.8 ps.
- The level-1 branch to lanes 4 and 5 runs beside a lane 5 output net for
  about 26 um.
- The wire from ``trunk_2_0`` to lane 1 is 38 um of M2, below the trunk's M4
  floor, and makes lane 1 8.5 ps later than lane 0 on the same buffer.
- Read with the coupling left out of the extraction, the pins spread 15.3 ps
  instead of 31.8 ps, and the east half comes out about 9 ps early.

No stage balances the lanes against each other on the routed layout. The
global-route trim swaps trunk buffers only for gaps of 4 ps or more, and its
estimate, which sees no neighbouring net, put the lane pins within 2.9 ps of
each other, so it swapped none. The ECO trim aims the top's registers,
``cfg_clk`` and the SRAMs at the lanes' mean and leaves the trunk alone. The
trunk's symmetry was broken by the detailed route, and no check measures the
trunk after it. Which change since release 1.2 put the read data next to the
trunk is not known, since release 1.2's top is not kept.

The clock figures' per-lane insertion is the lane's latest register, not its
mean, as record 24 wrote.

The lane's VSS drop
~~~~~~~~~~~~~~~~~~~

Sign-off's worst VSS node in the lane is on the row rail at y = 54 um, at the
core's east edge. The last M5 strap stands at x = 61.3 um and the core ends at
65.5 um, so the rail's last 4.2 um are fed from one end. That stretch of the
row holds the leaf clock buffer ``clkbuf_leaf_60_core_clk_regs`` (BUFx8,
7.3 uW, the largest power in it) and two flops. The worst drop therefore
follows which cells the placement puts at that rail end, a few microwatts, and
0.04 points of drop is 0.28 mV. Release 1.2's placement is not kept, so what
stood there before is not known.

A trial metal-only ECO
----------------------

No spare had been wired in, so the specification's Metal-only ECO procedure
had not run. We tried it on the released lane of run 30, whose final database
run 31 rebuilt with the same figures, with one functionally neutral fix: the
spare buffer of group ``spare_c3_r3`` (BUFx4, at 46.8, 42.9 um) takes over
the D input of ``output_unit.single_q[4]`` from ``_04163_``, the XOR output
1 um away, on a data net with 673 ps of setup slack. The wiring file is
``tests/cases/spare_trial_lane.txt``, and the command::

    make metal-eco METAL_ECO=dpd_lane_spare_trial METAL_ECO_WIRING=tests/cases/spare_trial_lane.txt THREADS=2

The edit cleared dont_touch on the buffer and its group's two tie nets only,
and touched three nets: ``_04163_``, the tie net ``spare_c3_r3_low`` and the
new net. The held route ended in its first round with no marker of the
router's checker in the region before or after the splice, and the fill step
placed no cell. The whole ECO took 4 min 44 s at two threads, and a second run
gave the same database, extraction and GDS to the byte.

=====================================  =========================================
check                                  result
=====================================  =========================================
``scripts/rerouted_nets.tcl``          3 rerouted nets, each named: the two
                                       changed nets and the new one
``frozen`` (``base_layers``,           PASS, 8 of 8: no cell added, removed,
``placement``, ``clock_tree`` and      moved or resized, 3 nets rerouted
the rest, with ``logic``)
``equiv``                              PASS, 5 of 5 (scan_en held at 0)
``drc``                                PASS, 3 of 3; the sampled windows
                                       covered the whole routed region
``routing``, ``lvs``                   PASS, 6 of 6 and 7 of 7
``slack``                              PASS, 33 of 33, setup +14.87 ps and
                                       hold +8.50 ps, the release's figures
``goals``                              PASS, 6 of 6, 3 rerouted nets of at
                                       most 6
=====================================  =========================================

Each check ran alone with ``--only`` and its own folder, so each verdict line
reads SIGNOFF PARTIAL. At the flop's D pin setup went from 673.0 to 646.3 ps
and hold from 50.5 to 63.8 ps. The trial's database is not a release, and
``rtl``, the bench, ``gatesim``, power, IR and the spare check were not run on
it. The drc sample covered the ECO only because the draw happened to fall
there. The refusal of a net left driving nothing ran only in a scratch
session.

The trial found one fault of the route stage. Once a spare flop leaves the
tie-low net, the net's first pin can belong to a dont_touch spare gate, and
``route.tcl`` then stopped with ODB-0370 when it reconnected that pin. It now
lifts the cell's dont_touch around the reconnection. The trial's own edit did
not need the change.

The spare check, run on the trial's database, fails as a check of a release
should: the buffer's input is off its tie (``spare_ties`` 1), its output drives
the flop (``spare_outputs`` 1), and the buffer and its group's tie nets are no
longer dont_touch (``spare_grid`` 3). It still counts group ``spare_c3_r3`` as
complete in ``spare_distance``, so after a real ECO the distance to the
nearest group with every cell free is not measured. ``scripts/spare_list.tcl``
would list the used buffer with its new nets in place of its ties, but marks
no spare as used.

What was not checked, and what is open
--------------------------------------

- The port buffer item stays open as a fault of the tool, and ``make
  port-buffers`` stands in.
- The capture SRAMs' read nets stay unbuffered, and the trunk is neither
  spaced from its neighbours nor measured after detailed routing. Both are
  traced above. A fix changes the placement and the clock, so it belongs to
  the next base-layer spin and is not in release 2.0.
- Release 1.2's layout is not kept, so the moves against it are traced to
  their cause in run 30's layout, but not to the change that brought them.
- The metal-only procedure has run on the lane alone, with a buffer. No spare
  flop has been clocked, and no ECO has run at the top.
