Lane: transmit data centred on the window
=========================================

Run 20 rebuilt the lane from its floorplan, for three changes, and signed it
off again.

- The top judges the transmit pins on the lane's timing view, whose arcs hold
  the lane's own clock tree, so its 5% derates take about 27 ps off each side
  of the -52 to +30 ps window. In run 19 the forwarded clock left through a
  BUFx2 (LVT) after a fixed BUFx2 (RVT) and its arc was about 285 ps against
  250 ps of data, so data minus clock on the view was -34.5 to -23.6 ps
  without derates and the top's output hold missed by 9.1 ps at SS. The
  forwarded clock now leaves through the data's buffer type (BUFx6f, SLVT),
  and the clock stage keeps the delay cell after the gate (none, or BUFx2 in
  RVT, LVT or SLVT) whose data-minus-clock spread is centred nearest -11 ps
  at SS without derates. The ECO stage chooses the flavour again on the
  extracted parasitics that the views are written from.
- The shift-hold stage estimates clock wires on M5, as the clock stage does.
- The ECO stage runs in rounds, each followed by extraction and a check of
  setup, hold, slew and capacitance at SS and FF in both modes.

The floorplan, power grid and placement were run again, since the lane's
settings changed, and their databases came out the same size as run 13's.

Forwarded clock
---------------

=========================  =====================  =====================
delay cell after the gate  clock stage, estimate  ECO stage, extracted
=========================  =====================  =====================
none                       +8.2 ps                --
BUFx2, RVT                 -11.3 ps (kept)        -13.8 ps (kept)
BUFx2, LVT                 -5.0 ps                -7.3 ps
BUFx2, SLVT                -1.4 ps                -3.6 ps
=========================  =====================  =====================

The figures are the middle of the spread of data minus clock over the 33
transmit pins, rise and fall, at SS without derates. On the run 19 top with
these views (a check only, ``scripts/view_windows.tcl``), every lane reads
-45.4 to +18.0 ps at SS and -25.0 to +16.1 ps at FF against -52 to +30 ps,
against -61.1 to +3.6 ps at SS with the run 13 views.

Flow
----

=====================================  ==========  ==========  =========
stage (run 20)                         WNS (ps)    TNS (ps)    hold (ps)
=====================================  ==========  ==========  =========
clock tree, after repair               0.00        0           +9.66
global route, before repair            -29.57      -1,285.8    +7.97
global route, after repair             0.00        0           +10.03
ECO round 0, extracted, SS / FF        +16.78 / +171.78        +22.64 / +8.18
ECO round 1, extracted, SS / FF        +16.72 / +171.79        +22.64 / +8.12
=====================================  ==========  ==========  =========

Detailed routing ended with no violation and 124,225 um of wire. The first
extraction found one net over the slew limit in both modes (output129/A at
332.9 ps, the driver of a north output), and round 1 buffered it, routed three
nets again and passed every check, so the rounds stopped there.

Sign-off
--------

``signoff run signoff/dpd_lane.toml -j 4 --record`` on run 20 ends::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
figure (func mode)              run 13          run 20
==============================  ==============  ==============
setup slack, worst             +16.9 ps        +16.7 ps
hold slack, worst               +6.7 ps         +8.1 ps
transmit pins, setup at SS      --              +21.2 ps
transmit pins, hold at SS       --              +13.8 ps
transmit pins, hold at FF       --              +31.7 ps
power at TT                     16.71 mW        16.70 mW
cell area                       4,057.9 um2     4,051.7 um2
wire                            --              124,240 um
==============================  ==============  ==============

The transmit figures are the lane's own check of its pins against its
forwarded clock, where the lane's tree is common to both paths and credited.
The run 13 column gives what record 12 recorded, with -- where it recorded
nothing. The lane's row of
``runs/signoff.csv`` is from this run.
