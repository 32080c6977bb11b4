Top: clock trees balanced across both levels
============================================

Run 19's flat timing had the top's registers clocked up to 160 ps before the
lanes' flops, ``core_clk`` insertion at 610.4 ps against 600, the block's
skew at 179.9 ps (SS) and 158.3 ps (FF) against 100, and ``cfg_clk`` 74.0
and 106.9 ps ahead of ``core_clk``. We read the clock arrivals of run 19 flat
at SS and FF (both netlists and parasitics) before changing anything.

Causes
------

Pin to lane pin took 336 to 367 ps at SS (late, derated):

=====================================  =========  ==========
stage (run 19, SS)                     arrival    slew
=====================================  =========  ==========
``core_clk`` pin and clock mux          33.9 ps    27.6 ps
root buffer                            66.3 ps    28.1 ps
trunk level 0, input (100 um wire)     90.7 ps    78.6 ps
trunk level 0, output                  143.6 ps   76.7 ps
trunk level 1 west / east, input       192.9 / 208.7 ps  166.4 / 204.4 ps
trunk level 1 west / east, output      254.9 / 274.1 ps  49.9 / 56.1 ps
trunk level 2, output                  321.5 to 352.1 ps  59 to 64 ps
=====================================  =========  ==========

Five LVT BUFx12 stages and three long wires (100, 154 and 77 um) make up the
path, and the 154 um wires reach their buffers with 166 and 204 ps of slew.
The balance of record 10 no longer held for five reasons, each measured:

- The clock stage's estimate of the trunk was about 24 ps short of the
  routed trunk on average (lane pins 326.3 ps estimated, 336 to 367 ps
  routed).
- The lanes' register latency was taken as the midpoint of the view's clock
  tree path range, 191.8 ps, while the lanes' registers arrived on average
  about 219 ps after their pins in flat timing (the view's range mixes an
  early-derated minimum with a late-derated maximum and is read with an ideal
  edge at the pin, where the trunk brings 78 ps of slew).
- The east half of the trunk was 16 ps later at its level-1 buffer and about
  20 ps later at the lane pins, although both halves have the same cells and
  lengths (lanes 4 to 7 at 605 to 610 ps, lanes 0 to 3 at 578 to 590 ps).
- The delay chains were RVT BUFx2, whose delay at FF is 0.50 of that at SS,
  against about 0.64 for the trunk and the lanes' trees. The ``cfg_clk``
  chain of 14 buffers therefore fell 33 ps further behind at FF.
- The block's skew counted the SRAM clock pins with their designed 60 ps
  lead. Its earliest sink was ``u_coef_ram4`` at 430.5 ps.

Changes
-------

- The trunk's buffers are SLVT. A trial with repeaters every 55 um on the
  trunk's wires (run 21, clock stage) put the lane pins at 374.9 ps instead
  of 326.3 ps on the estimate, since each repeater adds a whole buffer delay,
  so repeaters were dropped. SLVT buffers put them at 285.5 ps.
- The lane's view session writes the mean latency of the lane's registers at
  SS, with 70 ps of slew at the pin, beside the views (``dpd_lane.clock``,
  200.8 ps for run 13's lane against the 191.8 ps midpoint). The top aims its
  registers, ``cfg_clk`` and SRAMs at the lane pins' mean arrival plus that.
- The delay chains are LVT BUFx4 and the SRAM branch buffers SLVT BUFx8.
- The global route stage trims the trees on the global routes by flavour
  swaps that keep the routes (``flow/redwing_dpd/clock_trim.tcl``). The
  trunk's level-1 and level-2 buffers move towards the latest branch of their
  level, then each chain towards its aim. A swap leaves its nets without
  parasitics in the timer, so each is followed by a new estimate from the
  global routes (9 s at the top), and the repair after the trim stopped with
  EST-0104 until the parasitics were estimated once from placement and then
  from the global routes again.
- The clock figures measure the block's skew over the registers of both
  levels and each SRAM pin against its aim, 60 ps before the registers'
  mean, within 30 ps.

Trials (run 21)
---------------

Run 21 is a set of trials of the clock stage and the global route stage in a
second checkout, on run 19's placed top and run 13's lane views. None was
routed.

=====================================  ================  ====================
trial                                  lane pins (SS)    registers against aim
=====================================  ================  ====================
repeaters every 55 um, clock stage     374.9 ps          --
SLVT trunk, clock stage                285.5 ps          490.3 / 486.3 ps
same, global routes                    280.6 to 315.0 ps  517.7 / 498.5 ps
same, trimmed on the global routes     pairs 322 to 327 ps  522.9 / 524.5 ps
=====================================  ================  ====================

The first trim runs read the arrivals after each swap without new
parasitics and trimmed by wrong figures. That was found from a trunk swap
that made its branch earlier, and fixed as above before run 22.

Run 22
------

Run 22 rebuilt the top from its floorplan with run 20's lane views and the
changes above, and ran the ECO stage in rounds for the first time at the top.

=====================================  ==========  ==========  =========  ========  =====
stage (run 22)                         WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC
=====================================  ==========  ==========  =========  ========  =====
clock tree, after repair               0.00        0           +9.21      --        --
global route, before repair            -36.88      -339.5      +1.07      0         --
global route, after repair             0.00        0           +9.77      0         --
detailed route                         --          --          --         --        0
ECO round 0, extracted, SS             -150.69     --          +15.75     --        --
ECO round 0, extracted, FF             -119.70     --          -30.84     --        --
ECO round 1, extracted, SS             +4.60       0           +16.96     --        0
ECO round 1, extracted, FF             +40.07      0           +2.83      --        0
=====================================  ==========  ==========  =========  ========  =====

Hold buffers went in at the clock stage (768, was 947), the shift stage
(14, was 43), global route (145, was 142) and the ECO (735, was 673). Round 0
found 26 nets over the slew limit at SS and a capture SRAM's read data
crossing the band (``u_capture_in_ram`` to ``u_capture.in_word[13]``, a
NAND2x1 driving its routed wire in 700 ps). Round 1 inserted 774 cells,
resized 12 and routed 1,571 nets again with no violation, and every check of
the round passed (shift mode: hold +7.97 ps at SS, +2.83 ps at FF), so the
rounds stopped there. Detailed routing took 36 minutes, the ECO round 37.

The trim on the global routes moved one level-1 and two level-2 trunk
buffers, one cell of the ``cfg_clk`` chain and twelve cells of the SRAM
branches. It put the lane pins at 308.8 ps and the
registers' aim at 509.6 ps, with the registers at 509.3 ps and ``cfg_clk``
at 513.3 ps.

Clock figures (flat, run 22)
----------------------------

=========================================  ==============  ==============  ==============
figure                                     run 19 SS       run 22 SS       run 22 FF
=========================================  ==============  ==============  ==============
insertion, latest register                 610.4 ps        564.2 ps        367.0 ps
skew over every register of both levels   --              121.5 ps        99.0 ps
skew over every sink, SRAMs included       179.9 ps        151.1 ps        123.6 ps
lanes' latest register, spread             578.6 to 610.4  542.4 to 564.2  352.2 to 367.0
skew in a lane                             31.1 ps         31.4 ps         18.1 ps
top's own registers, spread                --              54.9 ps         46.8 ps
``cfg_clk`` mean against ``core_clk``'s     -74.0 ps        -37.1 ps        -64.3 ps
SRAM pins against their aim, worst         --              -51.1 ps        -39.3 ps
=========================================  ==============  ==============  ==============

Insertion now passes with room, the lanes' spread fell from 32 to 22 ps and
the lanes stay within 31.4 ps each. The block's skew, ``cfg_clk``'s offset
and two SRAM pins (``u_coef_ram3`` and ``u_coef_ram4``, whose branches start
at the register tree's root) still miss, all in the same direction: the
top's register tree and the ``cfg_clk`` tree are early. A session of the top
alone on its extracted parasitics reads the top's registers' mean at
464.8 ps against an aim of 514.3 ps, where the global routes had read
509.3 ps. The register tree came out about 45 ps faster once extracted than
on the global routes' estimate, which the trim trusted, while the trunk came
out 4.7 ps slower (lane pins 313.5 ps), and the lanes' registers arrive on
average about 15 ps later after their pins than the lane's own figure of
200.8 ps. The next step is the same trim on the extracted parasitics in the
ECO rounds, where the chains' flavours can still be changed without new
wires.

Flat timing (run 22)
--------------------

=====================  ==============  ==============
figure                 SS              FF
=====================  ==============  ==============
func setup             -7.30 ps        +21.44 ps
func hold              +13.75 ps       +3.37 ps
shift setup            +1,718.0 ps     +2,002.8 ps
shift hold             -61.45 ps       -70.42 ps
=====================  ==============  ==============

The func setup miss is the capture path of run 19 (``u_lane7`` to
``u_capture.in_data[107]``), whose capture register is clocked 135 ps before
the lane's launching flop. The shift hold misses are the receive pins into
the lanes' capture flops, on every lane (the 20 worst endpoints listed at each corner, and a TNS of
-16.0 ns at FF; the rest were not listed one by one) (run 19's flat
session hid them behind a lane register chosen as the port reference). In
shift every scan flop takes SI, so these D inputs carry nothing, but neither
level's constraints say so: the top's shift constraints time the receive pins
from its own registers' mean, and the lane's view holds no shift check on
them. They need a shift-mode exception with a proof that the pins reach only
D inputs of scan flops, or a budget between the levels.

Transmit and receive windows (run 22)
-------------------------------------

==========================  ======================  ======================
figure, every lane          SS                      FF
==========================  ======================  ======================
transmit, flat              -38.25 to +8.79 ps      -20.34 to +8.56 ps
transmit, lane's view       -45.36 to +18.02 ps     -24.98 to +16.08 ps
receive setup / hold, flat  158.4 / 134.3 ps        171.8 / 151.6 ps
receive setup / hold, view  169.8 / 147.1 ps        177.7 / 158.0 ps
==========================  ======================  ======================

Every lane meets both windows at both corners, flat and on the view. The view
leaves 6.6 ps of hold and 12.0 ps of setup at SS, against -9.1 ps of hold in
run 19.

Sign-off (run 22)
-----------------

``signoff run signoff/redwing_dpd.toml -j 11 --record`` on run 22 (88
minutes) ends::

    SIGNOFF FAIL redwing_dpd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``drc``, ``lvs``, ``ir`` (VDD 2.44%, VSS 2.18%), ``routing``, ``macros``,
``power`` (207.0 mW at TT), ``levels`` and the die area goals pass. What
failed:

- ``slack``: hold -2.87 ps at SS and -1.14 ps at TT in shift mode on
  ``s_axi_wdata[7]`` to ``u_axi_slave.access_data[7]``, one of 5,884
  endpoints. Setup in both modes (+4.60 ps at SS), the transmit ports on the
  lane's view, and hold in func mode and at FF pass.
- The pending list still held the rows for run 19's setup, transmit output
  hold and slew misses, which now pass, and sign-off fails a row with nothing
  under it.
- ``electrical``: the port buffer item, the 'tool:' row.

The flow's ECO check had read that endpoint's hold as +7.97 ps. A session
of the final database that reads the parasitics before the constraints, as
sign-off does, reads -2.87 ps; one that reads the constraints first reads
+7.97 ps. The SDC's mean-arrival reference for the port budgets is taken when
the constraints are read, without wires in the first case, and puts the input
delay at 472.2 ps instead of 461.4 ps. The ECO stage and its checks must read
the parasitics first.

With the pending list corrected (the three rows removed, the shift hold at SS
and TT added), ``signoff run signoff/redwing_dpd.toml --only slack,electrical
--out build/signoff/redwing_dpd_pending_check`` on the same database ends::

    OPEN  electrical   12 of 13 items passed
    OPEN  slack        37 of 39 items passed
    SIGNOFF PARTIAL redwing_dpd (not signed off): 0 passed; open: slack, electrical; ...

so every failure of the full run now stands under a row of the pending list.
CI (``make ci``, 6 checks) passes on commit ``7d6112d``.
