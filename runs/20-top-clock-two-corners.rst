Top: clock branches balanced between SS and FF
==============================================

Run 24 met every clock figure at SS, but at FF ``cfg_clk`` was 41.9 ps
early against 30 ps and ``u_capture_out_ram``'s clock pin 33.4 ps late
against its aim (record 19). Run 26 changes only the ECO stage's clock trim
and reruns the top from its ECO on run 24's routed database.

Cause
-----

A session of the final netlists at SS and FF read the ``cfg_clk`` path as
a port mux and 15 LVT BUFx4 delay buffers ahead of a small tree: 529.3 ps at
SS and 304.0 ps at FF (0.574), the chain alone 385.8 and 223.5 ps (0.579).
The registers' mean went from 530.9 to 347.1 ps (0.654), since most of it is
the trunk's long wires and the lanes' trees. The kit's Liberty gives a BUFx4
with a light load 0.54 (RVT), 0.585 (LVT) and 0.62 (SLVT) of its SS delay at
FF, so no chain of buffers keeps up with the wires, and a branch balanced at
SS alone falls behind at FF by about 0.07 of its chain's delay. The SRAM
lead of 60 ps is made of the same buffers, so it shrinks at FF and the
SRAM pins arrive late against an aim held at 60 ps.

Change
------

- The lane's FF view session writes a second latency table, at FF
  (``dpd_lane_FF.clock_slew``, 129.2 to 139.7 ps for slews of 40 to
  200 ps). The lane's views and its SS table came out byte for byte the
  same, so the top's stages before the ECO did not change.
- Each round's FF check writes every branch's offset at FF against the lane
  pins' FF arrivals plus that table, and the mean FF delay of its delay
  buffers. On run 24's final database this session read ``cfg_clk`` at
  -44.2 ps and ``u_capture_out_ram`` at +32.5 ps, against -41.9 and
  +33.4 ps in flat timing.
- The next round's trim takes each branch's SS error ``s`` on the extraction
  and its FF error ``f`` from that file, and corrects SS by the ``x`` that
  makes the larger of ``|s - x|`` and ``|f - r x|`` least, with ``r`` the
  branch's own FF to SS delay ratio. Where FF needs more delay than the SS
  correction brings, the branch's delay buffers are first made SLVT, and
  its new buffers are SLVT.
- A branch counts in the round's miss beyond 25 ps from its aim at either
  corner, the 30 ps of the specification's clock budget less 5 ps for the
  difference between this session and flat timing.

Run 26
------

``make -j3 signoff THREADS=12`` in the working checkout, with run 24's
build folder copied in. The stamps of every stage before the ECO matched,
so only the lane's ECO (its scripts changed, and its checks read as in
run 24), the lane's views, the top's ECO, both final stages, both sign-off
runs and the own checks ran.

The trim read the branches as run 24's round 0 had them::

    ECO clock trim core_registers_clock: +68.7 ps at SS and +64.4 ps at FF to make up, 3 made SLVT, 4 delay buffers of 21.9 ps added, 1 swaps, -11.1 ps at SS and +12.2 ps at FF left
    ECO clock trim cfg_clock: +45.8 ps at SS and +71.2 ps at FF to make up, 13 made SLVT, 5 delay buffers of 22.2 ps added, 2 swaps, -19.6 ps at SS and +17.1 ps at FF left
    ECO clock trim u_capture_out_ram_u_macro: +18.3 ps at SS and -17.6 ps at FF to make up, 0 made SLVT, 0 delay buffers of 23.3 ps added, 0 swaps, +18.3 ps at SS and -17.6 ps at FF left

The repair inserted 10 hold buffers, and 196 nets were routed again with
no marker. Round 1 passed every check, so the rounds stopped there:

=====================================  ==========  =========  ======================
ECO round 1, extracted                 WNS (ps)    hold (ps)  branches against aim
=====================================  ==========  =========  ======================
func, SS                               +22.14      +21.81     -19.1 to +17.5 ps
func, FF                               +88.73      +3.42      -11.9 to +20.3 ps
shift, SS                              +1,778.97   +19.00     --
shift, FF                              +2,026.97   +3.40      --
=====================================  ==========  =========  ======================

Clock figures (flat)
--------------------

=========================================  ==============  ==============  ==============  ==============
figure                                     run 24 SS       run 24 FF       run 26 SS       run 26 FF
=========================================  ==============  ==============  ==============  ==============
insertion, latest register                 566.2 ps        367.3 ps        576.9 ps        368.7 ps
skew over every register of both levels   55.0 ps         56.7 ps         65.8 ps         46.9 ps
skew over every sink, SRAMs included       99.85 ps        83.2 ps         126.2 ps        78.5 ps
skew in a lane                             31.4 ps         18.1 ps         31.4 ps         18.1 ps
``cfg_clk`` mean against ``core_clk``'s     -1.6 ps         -41.9 ps        +17.8 ps        -10.6 ps
SRAM pins against their aim                -4.6 to +10.6   -3.0 to +33.4   -21.1 to +1.0   +2.3 to +20.0
``rx_clk`` skew at the capture flops       2.97 ps         2.69 ps         2.97 ps         2.69 ps
=========================================  ==============  ==============  ==============  ==============

Every figure now meets its limit at both corners. The price is at SS:
``cfg_clk`` and the top's register tree now arrive late there (the register
tree by about 12 ps, which puts the latest register 10.6 ps later and the
block's skew at 65.8 ps), and the SRAM pins lead by up to 21 ps more than
their 60 ps. Counted with the SRAM pins as plain sinks, the skew at SS
grows from 99.85 to 126.2 ps; the specification measures those pins
against their aim instead, for their lead is designed.

Flat timing (run 26)
--------------------

=====================  ==============  ==============  ==============  ==============
figure                 run 24 SS       run 24 FF       run 26 SS       run 26 FF
=====================  ==============  ==============  ==============  ==============
func setup             +16.72 ps       +21.44 ps       +14.16 ps       +21.44 ps
func hold              +13.75 ps       +3.31 ps        +13.75 ps       +3.42 ps
shift setup            +1,743.1 ps     +1,983.0 ps     +1,730.9 ps     +1,970.0 ps
shift hold             +18.22 ps       +0.53 ps        +19.00 ps       +3.41 ps
=====================  ==============  ==============  ==============  ==============

Both windows hold on every lane at SS and FF, flat and on the lane's view,
with the figures of run 24. The floorplan and scan check on both final
databases, SLVT share (lane 9.1%, top 0.9%), lane utilization, four-state
reset, scan shift through all 18 chains and the port buffer check pass.
The lane's sign-off ends ``SIGNOFF PASS dpd_lane: 28 passed``.

Sign-off (run 26)
-----------------

The top's sign-off (``-j 12``) ends::

    OPEN  electrical   12 of 13 items passed, 1648 s
    PASS  slack        39 of 39 items passed, 1651 s
    SIGNOFF OPEN redwing_dpd (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The one open item is the port buffer check, the 'tool:' row of the pending
list. Setup is +11.98 ps (the transmit output of run 24) and hold +3.40 ps
(an AXI input in shift mode at FF, against +0.53 ps in run 24); IR drop
(2.44% and 2.18%) and power (207.0 mW at TT) are as in run 24. The record
check compared the run's figures with ``runs/signoff.csv`` (run 24's) and
passed. ``make signoff`` took 86 minutes and ended without error, so the
``core_clk_tree`` row leaves the pending list, which now holds the 'tool:'
row alone.

``make handoff THREADS=8 RUN=26`` then built every view of both levels in
3 minutes. Its manifests read ``df86ff6...-dirty``, since this record was in
the tree, untracked.
