Lane placed at the slow corner
==============================

``make lane-place`` on the reworked RTL (``NUM_TAPS`` 1). Scan flops are
swapped in after the floorplan, the clock gates come from the RTL, and the
timing is the slow corner with the functional SDC.

.. code-block:: text

   lane cells 3528.1 um2, core 63.936 x 95.310 um, die 67.176 x 98.550 um, utilization 57.9%
   scan flops: 2913
   SLVT launch flops: 33
   tns max -1025.63
   wns max -29.96
   worst slack min 13.90

The synthesized lane has 25,160 cells, and 26,668 after placement and repair,
of which 1,820 (6.8%) are SLVT.

Worst slack of each pipeline stage (ps):

=====  ======  =====  ======  =====  ======  =====  ======
stage  slack   stage  slack   stage  slack   stage  slack
=====  ======  =====  ======  =====  ======  =====  ======
R      +438.8  E4     -4.1    S8     +48.5   A12    +3.7
E1     -4.2    E5     -0.8    G9     +26.5   O13    +25.2
E2     -2.3    E6     -5.2    G10    +4.5    P14    +117.9
E3     -7.4    S7     +1.7    M11    -3.0
=====  ======  =====  ======  =====  ======  =====  ======

The stage slacks near zero are ABC's speed script at work: it relaxes every
path towards the slowest, so the stages come out balanced. The worst slack of
the lane, -29.96 ps, is a transmit output judged against ``tx_clk`` at the pin
before any clock tree. The power-average loop (S7) meets with 1.7 ps.

The placed lane, cells coloured by the unit whose register they feed:
receive buffer (blue) at the south-west beside the receive pins, envelope
(orange), coefficient banks (green), tap (red), power average (brown) and
output stage (purple) at the south-east beside the transmit pins.

.. image:: dpd_lane_placed.png
