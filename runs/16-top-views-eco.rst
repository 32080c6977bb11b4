Top: routed lane views, forwarded clock arc and a timing ECO
============================================================

Run 19 rebuilt the top from its floorplan after the first full sign-off run
(record 15) had left four checks open. Each change answers one of them:

- ``macros``: the top had been floorplanned and placed with the LEF of the
  placed lane, whose implant obstructions differ by 11 nm from the routed
  lane's LEF that the GDS is streamed with. Every stage of the top now reads
  the routed lane's views (``flow/redwing_dpd/settings.tcl``), and the top's
  floorplan waits for them.
- ``slack``, transmit ports: the lane's timing view had only a
  ``falling_edge`` arc from ``core_clk`` to ``tx_clk``, since OpenSTA passes
  no rising edge through a clock gate whose enable is tied high. The top's
  generated clock on each ``txN_clk`` port then had no rise latency, and
  output setup read -340 ps at SS. The view is now written with that enable
  declared unknown, which gives one arc for each edge, and
  ``scripts/forwarded_clock_arc.py`` joins the rise of the first and the fall
  of the second into one positive unate combinational arc. The script stops on
  a pin that does not have exactly those two arcs (seen on a view it had
  already rewritten). The other arcs of the view are unchanged.
- ``slack``, capture paths: global route met setup and hold on its estimate,
  and the routed top missed both. A new ECO stage for the top
  (``flow/redwing_dpd/eco.tcl``) repairs slew, setup and hold on the routed
  database with its extracted parasitics at SS and FF, legalises only new and
  resized cells among locked ones, and routes again the nets whose pins
  changed.
- The ECO first read the SRAM clock branches 25 ps faster than flat timing
  did: their nets carried the names of their driving buffers, an SPEF node
  ``NET:N`` then reads as pin N of that instance, and the timer dropped their
  parasitics. The rename that the ECO stage did is now done in the shift stage
  (``flow/redwing_dpd/clock_wires.tcl``), before routing and the first
  extraction.
- ``ir``: the bumps had been laid out with both rails in the same columns of
  every row, so the die's west 50 um held no VSS bump. ``scripts/bump_sources.py``
  now puts the bumps on the strap pairs in a checkerboard: the rails alternate
  along each row and from row to row, each rail still has one bump every 50 um
  along a row, and both rails have bumps near every edge. A check of the ir
  group alone on the run 18 database (``signoff run --only ir``, in a second
  checkout whose build folder held no sign-off run of the lane) read 1.64% and
  1.63%, but there sign-off counted no power for the lanes, as its note said;
  the same happened in a first full run of run 19 in that checkout, which also
  failed ``levels`` for the same reason. Neither figure is used; the figures
  with the lanes' power are those of the full run below.

Flow
----

=================================  ==========  ==========  =========  ========  ======
stage (run 19)                     WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC
=================================  ==========  ==========  =========  ========  ======
global route, after repair         0.00        0           +9.54      0         --
detailed route (5 passes)          --          --          --         --        0
ECO, extracted, before repair      -105.20     -372.9      -47.60     --        --
ECO, after its detailed route      --          --          --         --        0
final, extracted (SS only)         -2.78       -2.78       +11.44     --        --
=================================  ==========  ==========  =========  ========  ======

Global route is at SS for setup and the worst of SS and FF for hold, as in
record 14; the ECO's figures are from the routed database's own extraction at
SS and FF. Hold buffers: 947 at the clock stage, 43 at the shift stage, 142 at
global route and 673 in the ECO. Wire: 479,766 um. No antenna violation after
either detailed route.

The ECO found 14 setup endpoints (the worst ``u_capture.in_word[16]``,
-105.2 ps) and cleared them in its own view by 23 resizes, most of them to a
faster flavour, and 4 pin swaps; it found 282 hold endpoints (the worst at
``u_capture_out_ram`` write data, -47.6 ps at FF) and put in 673 delay
buffers, and 2 buffers on 3 nets over the slew limit. Legalisation moved 690
cells, at most 7.8 um, with the other 16,222 locked; 1,394 nets lost their
wires and were routed again, with no marker after the third pass. New nets are
timed on the wire load model during repair (OpenROAD's EST-0027), since only
the extracted nets have parasitics in that session, which is why the flow's
final figure at SS (-2.78 ps) is below the ECO's own.

Sign-off
--------

The full run on run 19 (``signoff run signoff/redwing_dpd.toml --record
-j 14``, in the main checkout, where the lane's own run of run 13 judges the
lane's GDS) ended::

   OPEN  electrical   10 of 13 items passed
   OPEN  slack        37 of 39 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN redwing_dpd (not signed off): 27 passed; open: slack, electrical

- ``slack``: setup -2.78 ps at SS on one endpoint (``u_lane7/cap_rx_i[10]``
  to ``u_capture.in_data[106]``), against -74.7 ps on 8 endpoints in run 18.
  Hold is met at TT and FF (run 18: -31.3 ps at FF on 201 capture SRAM
  inputs). The transmit ports now have their forwarded clocks' latency: output
  setup is met (run 18: -340 ps at SS, -373 ps at FF), and output hold misses
  by 9.06 ps at SS on 232 of 322 ports. The lane's view holds the lane's clock
  tree, about 280 ps at SS, inside both the data arcs and the forwarded
  clock's arc, so the top's 5% derates act on it once early and once late,
  where flat timing, which sees the common path, meets the window (-45.6 ps
  against -52 ps).
- ``electrical``: one slew of 322.5 ps against 320 ps at ``wire10030/A`` at SS
  (run 18: 358 ps and 323 ps). The port buffer item fails on the 536 receive
  and transmit ports that the floorplan wires to lane pins: sign-off sees the
  lanes as blocks. Its row starts with 'tool:', and ``make port-buffers``
  stands in (686 ports, each meeting one buffer).
- ``macros`` passes with the routed lane's LEF at every stage.
- ``ir``: passes with the checkerboard bumps: VDD 2.44% (17.1 mV, at the
  east end of ``u_lane7``) and VSS 2.18% (15.3 mV, in ``u_lane4``), read from
  the run's voltage files, against 2.5%; run 18 had 2.33% and 3.35%.
  The own row ``ir_share`` is removed: with the lanes in it the top drops at
  most 2.44%, under the top's own share of 2.5%, and the lane alone drops
  0.43% (run 13).
- Power on the workload at TT: 207.0 mW, the lanes counted by their own run.

Own checks on the final data
----------------------------

Flat timing of both final netlists with each level's parasitics
(``make flat-func-SS`` and the other three), against run 18 (record 15):

=====================================  ==============  ==============  ========
figure                                 SS              FF              limit
=====================================  ==============  ==============  ========
func setup WNS (ps)                    -15.99 (-72.2)  +24.09 (-47.5)  0
func hold WNS (ps)                     +6.39 (+6.39)   +2.02 (-30.0)   0
shift setup WNS (ps)                   +1,712.6        +1,968.6        0
shift hold WNS (ps)                    +1.07           -32.06          0
shift: gates stopping the clock        0 (280)         0 (280)         0
shift: unclocked registers             0 (8,704)       0 (8,704)       0
``core_clk`` insertion (ps)            610.4 (591.4)   392.3 (379.4)   600
``core_clk`` skew, block (ps)          179.9 (161.9)   158.3 (146.7)   100
``core_clk`` skew, each lane (ps)      31.1            18.3            80
``cfg_clk`` mean against ``core_clk``  -74.0 (-57.4)   -106.9 (-96.6)  +-30
``rx_clk`` skew at capture flops       2.47            2.40            25
transmit data minus clock (ps)         -45.6, +1.4     -23.0, +5.9     -52, +30
receive setup, hold margin (ps)        125.9, 160.4    157.3, 163.6    0
=====================================  ==============  ==============  ========

- The ECO cleared the capture SRAM's hold at FF and the read paths; what
  remains at SS is ``u_lane7``'s capture tap to ``u_capture.in_data[106]``,
  where the lane's flop is clocked 160 ps after the capture register.
- Shift mode is now timed through every clock gate: ``scripts/sta_load.tcl``
  declares each gate's SE unknown in shift mode, as it does the forwarded
  clock gates' enables in func mode. Its hold miss at FF is on the AXI outputs,
  whose output delay the flat session places at the mean arrival of every
  ``core_clk`` register of both levels, about 100 ps after the AXI registers'
  ``cfg_clk``; run 18 had the same miss (-30.7 ps).
- ``core_clk`` insertion grew by 19 ps and now misses by 10.4 ps: the trunk's
  first buffer drives 64 fF against 57 fF in run 18 (``trunk_0_0``, 77 ps
  against 59 ps at SS). Its cause in the new placement and the fix were not
  looked into in this run.
- Port buffers (``make port-buffers``): 686 switching ports, each meeting one
  buffer through the hierarchy; on its bad input
  (``make port-buffers-case``) the check fails on the three bad ports.
- Scan shift on the final netlists: all 18 chains pass, 25,619 scan flops in
  1,496 shift cycles (815 s). Four-state reset: 0 of 41 top outputs and 0 of
  14 lane outputs unknown. SLVT share at the top: 99 of 16,912 cells (0.6%).
- The floorplan and scan check on the final top database was not run in this
  run (it had not finished in over an hour on run 18).
