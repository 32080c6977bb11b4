Top: first routed pass and sign-off
===================================

Run 18 (record 14) took the top from global route through detailed routing,
the slew ECO, fill and GDS, against the lane's final views, and through its
first full ``signoff run``. The lane's own run is run 13, unchanged.

Detailed routing
----------------

Detailed routing ended with no marker after six passes (4,428, 508, 296, 4
and 0), with 478,838 um of wire against 633,923 um in run 14, and no antenna
violation. It took about 45 minutes at 14 threads. The slew ECO first stopped
on a driver whose name holds escaped brackets, which finds no instance by
name. It now takes the drivers as objects, and the lane's ECO gives the same
database as before.

The SRAM clock branches had named each net after the buffer driving it. An
SPEF node ``NET:N`` then reads as pin ``N`` of that instance, so the timer
dropped the parasitics of 24 clock nets and the flat session refused the SPEF.
The top's ECO stage renames such nets. With every net annotated, the final
report reads -74.7 ps at SS, against -45.2 ps with the 24 nets bare.

Sign-off
--------

The full run took 94 minutes at ``-j 8`` and ended ``SIGNOFF FAIL``. Every
check that it lists as failed failed only on a row of the pending list under
which nothing failed any more, since that list still described run 14. With
those rows removed, ``equiv``, ``gatesim``, ``rtl``, ``crossings``,
``structure``, ``grid`` and ``lvs`` were run again on the same database and
pass (a run of their own). ``drc`` passes the rule classes it judges; 110,282
markers lie in 19 rules that stock blocks break too, on the 261 windows that
the deck ran of the die's 1,302.

=============================  ============================================
check                          result
=============================  ============================================
lock, size, design, bench      pass
coverage, mutants, gatesim     pass
equiv, rtl, crossings          pass
structure                      pass once the AXI response bit 0 and address
                               bits 1:0 are listed under [[allow]]
placement, grid, power, lvs    pass
parasitics, corners, clocks    pass
sdc, constrained, exceptions   pass
routing, drc, levels, goals    pass
record                         open, the run was made without ``--record``
macros                         open, the placed LEF's implant obstructions
                               are 11 nm off the final LEF's
electrical                     open, two slews (358 and 323 ps), and 536
                               receive and transmit ports with no buffer
slack                          open, see below
ir                             open, VSS 3.35% against 2.5% (after the
                               bumps were put on their straps)
=============================  ============================================

The ``slack`` misses:

.. code-block:: text

   setup/func/SS  -0.074732 ns  u_capture_in_ram.u_macro/rd_out[17] to u_capture.in_word[17]; 8 of 8482 endpoints
   output_setup/func/SS  -0.34021 ns  u_lane2/tx_q[11] to tx2_q[11]; 264 of 322 endpoints
   hold/func/FF  -0.031274 ns  u_capture.out_data[9] to u_capture_out_ram.u_macro/wd_in[9]; 201 of 8482 endpoints

- The setup misses are the capture unit's read words, between a capture SRAM
  at the band's west end and registers that placement put further east.
- The hold misses are the inputs of ``u_capture_out_ram``, whose branch has
  four clock buffers and no delay. At FF it arrives later against the
  capture registers than at SS, where the flow repaired it.
- The transmit ports miss because the lane's timing view models ``tx_clk`` as
  a clock-to-output arc (``timing_type : rising_edge``) from ``core_clk``. The
  top's generated clock on each ``txN_clk`` port cannot pass such an arc, so it
  has no latency, and the data are compared with an edge at time zero. The
  lane's own sign-off times these ports from the netlist and passes (run 13),
  and so does the flat table below. A view written with the gate's enable
  declared unknown still gives an edge arc, so the fix is a view in which the
  arc is combinational, which has not been made.

The ``ir`` sources were made by ``scripts/bump_sources.py``, which had put VDD
on the first M9 strap. The routed top has VSS there, centred 5 um from the
core's edge, and VDD 3.2 um beyond it, so no source lay on a strap of its
rail. The script now reads the core margin and the order. With the sources on
their straps, ``ir`` alone (a run of its own, on the same database) gives:

.. code-block:: text

   drop/VDD  pass  2.328 % (at most 2.5), 16.3 mV at u_lane6 (498.852, 50.577)
   drop/VSS  fail  3.3463 % (at most 2.5), 23.4 mV at u_lane0 (35.748, 50.193)

The worst VSS point is in the west half of lane 0. The VSS bumps stand half a
pitch from the VDD bumps, at x = 57 um and every 50 um on, so the die's west
50 um have none. Both figures include each lane's own drop.

Own checks
----------

Flat timing read both netlists and eight copies of the lane's SPEF in sta.
The session now gives each forwarded clock its latency by declaring the tied
enable of its clock gate unknown (``set_logic_dc``). With the session as it
was, every ``txN_clk`` had zero latency and the window table printed a FAULT
line for each lane. The enable pins, which that leaves unconstrained, are left
out of the lane endpoint count.

=====================================  ===========  ===========  ========
figure                                 SS           FF           limit
=====================================  ===========  ===========  ========
setup WNS, func (ps)                   -72.15       -47.45       0
hold WNS, func (ps)                    +6.39        -29.96       0
``core_clk`` insertion (ps)            591.4        379.4        600
``core_clk`` skew, block (ps)          161.9        146.7        100
``core_clk`` skew, each lane (ps)      31.1         18.3         80
``cfg_clk`` mean against ``core_clk``  -57.4        -96.6        +-30
``rx_clk`` skew at capture flops       2.47         2.40         25
transmit data minus clock (ps)         -45.6, +1.4  -23.0, +5.9  -52, +30
receive setup, hold margin (ps)        125.9, 160.4 157.3, 163.6 0
=====================================  ===========  ===========  ========

Every lane has the same figures within 0.1 ps. Flat timing in shift mode
misses for another reason: OpenSTA passes no rising edge through a clock gate
whose SE is held at 1, so 280 gates stop the clock and 8,704 lane registers are
unclocked in that session. What is clocked passes (setup +1,710 ps, hold
+9.3 ps at SS). The sign-off run times shift mode itself, where only the
same SRAM inputs miss hold at FF.

- Scan shift simulation on the final netlists: all 18 chains pass, 25,619
  scan flops in 1,496 shift cycles (811 s).
- Four-state reset on the final netlists: 0 of 41 top outputs unknown.
- SLVT share: top 0.6% of cells, lane 9.1%.
- The floorplan and scan check on the final top database had run for over an
  hour without finishing when this record was written (it had printed the
  utilization, scan flop and outline figures), and is not counted as run. On
  the stitched placement of the same run it passes.

Run again with the pending list corrected
-----------------------------------------

With the stale rows removed and ``--record`` given, the full run on the same
database (run 18, -j 8, 95 minutes) ended::

   OPEN  macros       14 of 15 items passed
   OPEN  electrical   6 of 13 items passed
   OPEN  slack        31 of 39 items passed
   OPEN  ir           1 of 2 items passed
   PASS  drc          3 of 3 items passed, 5709 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN redwing_dpd (not signed off): 25 passed; open: macros, ir, slack, electrical

Every failure stands under its row of ``signoff/pending``: setup -74.7 ps at
SS (8 capture endpoints), transmit output setup -340 ps at SS and -373 ps at
FF (the forwarded clock's arc in the lane's view), hold -31.3 ps at FF (201
capture SRAM inputs), slews of 358 and 323 ps, 536 receive and transmit ports
with no top buffer, VSS drop 3.35%, and the implant obstructions of the placed
LEF. The top's row of ``runs/signoff.csv`` comes from this run.
