Lane placed at the slow corner
==============================

``make lane-place`` on the reworked RTL (``NUM_TAPS`` 1). Scan flops are
swapped in after the floorplan, the clock gates come from the RTL, and the
timing is the slow corner with the functional SDC.

.. code-block:: text

   lane cells 3528.1 um2, core 63.936 x 95.310 um, die 67.176 x 98.550 um, utilization 57.9%
   scan flops: 2913
   SLVT launch flops: 33
   tns max -1002.81
   wns max -30.02
   worst slack min 13.90

The synthesized lane has 25,160 cells, and 26,706 after placement and repair
(3,868 um2), of which 1,827 (6.8%) are SLVT.

Worst slack of each pipeline stage (ps):

=====  ======  =====  ======  =====  ======  =====  ======
stage  slack   stage  slack   stage  slack   stage  slack
=====  ======  =====  ======  =====  ======  =====  ======
R      +437.0  E4     +2.6    S8     +509.1  A12    -0.6
E1     -5.3    E5     -3.2    G9     +27.6   O13    +410.9
E2     +1.0    E6     -0.9    G10    -1.8    P14    +536.4
E3     -3.5    S7     +0.4    M11    -4.6
=====  ======  =====  ======  =====  ======  =====  ======

The stage slacks near zero are ABC's speed script at work: it relaxes every
path towards the slowest, so the stages come out balanced. The worst slack of
the lane, -30.02 ps, is a transmit output judged against ``tx_clk`` at the pin
before any clock tree. The power-average loop (S7) meets with 0.4 ps.

The placed lane, cells coloured by the unit whose register they feed:
receive buffer (blue) at the south-west beside the receive pins, envelope
(orange), coefficient banks (green), tap (red), power average (brown) and
output stage (purple) at the south-east beside the transmit pins.

.. image:: dpd_lane_placed.png
