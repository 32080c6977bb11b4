Lane placed timing and the pipeline rework
==========================================

The first placement of the lane (flow through placement with repair, slow
corner, 904.22 ps, 30 ps setup uncertainty, 5% derates, scan flops in, ideal
clocks) missed by far. Every pipeline stage but the select and the output stage
failed by 220 to 300 ps after repair, at 23% SLVT:

.. code-block:: text

   tns max -56902.47
   wns max -299.62
   envelope_unit.y8_stage[14]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  849.70 1149.32 -299.62 (VIOLATED)
   TAP[0].unit.qq_low[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      833.67 1129.57 -295.90 (VIOLATED)

The A12 path showed the cause most plainly. Its 38-bit carry-propagate add was
a chain of 14 MAJx2 cells at 30 ps each: ABC's speed script relaxes every path
towards the slowest stage of the block and folds fast adders into ripple
chains where it thinks there is room. The slowest stages were the CORDIC, with
three dependent iterations in E3 and E4, and the gain and product stages, each
a 16x8 or 18x8 multiplier followed by its own carry-propagate add. Setting
``ABC_CLOCK_PERIOD_IN_PS`` changed nothing, because the speed script has no
delay target.

Fix
---

The lane's stages were balanced in the RTL, with the latency kept at 14:

* \|I\| and \|Q\| are formed in the R register, which had 450 ps to spare.
* The CORDIC takes six cycles at two iterations each. Both outcomes of the
  second iteration of a cycle are computed in parallel, so a cycle holds one
  full add, and each y register keeps an inverted copy of its sign for the x
  side. Iteration 11 and the gain removal share one row tree and one add.
* The gain is one carry-save tree (slope product, offset and rounding rows) in
  G9 and one add in G10. The products of all taps are Booth rows in a single
  carry-save tree for I and one for Q in M11 (19 rows, six levels).
* ``power_shift`` is registered one-hot, so the shift in the power-average loop
  is one AND-OR level.
* The swap copies moved one edge later (thresholds on b + 2, coefficients on
  b + 3), so the first sample with a new set is still the one R loads on edge
  b - 4.

The envelope was checked bit for bit against the specification's algorithm
over all magnitude pairs, and the project bench passes (eleven runs).

Before and after
----------------

Worst slack in ps after placement and repair, with the old stage names for the
first run. The last column is the same RTL with ABC's map script
(``ABC_AREA`` 1).

==============  ============  ===============  ===================
stage           first run     reworked RTL     reworked, ABC_AREA 1
==============  ============  ===============  ===================
E1              -278.6        -4.2             -7.7
E2              -245.8        -2.3             +0.5
E3              -299.6        -7.4             +0.4
E4              -260.5        -4.1             +22.5
E5              -224.8        -0.8             +6.3
E6              --            -5.2             -2.1
S7 (was S6)     -255.2        +1.7             -6.0
S8 (was S7)     +149.8        --               +89.5
G9 (was G8)     -294.0        +26.5            -9.5
G10 (was G9)    -272.4        +4.5             +74.4
M11 (was M10)   -295.9        -3.0             -14.2
A12             -220.4        +3.7             +15.8
O13             +52.7         --               +14.5
P14             +99.3         --               +145.9
core_clk WNS    -299.6        -7.4             -14.2
TNS             -56,902       -1,046           -1,224.5
cells           29,158        26,691           31,681
SLVT            23.0%         6.9%             1.9%
==============  ============  ===============  ===================

A dash is a stage that the report of that run did not list. The remaining
negative slack of both reworked runs is mostly the transmit outputs (-29.8 ps),
which are judged against ``tx_clk`` at the pins with ideal clocks here and are
balanced at clock tree synthesis.

We kept the speed script: with the stages balanced it gave 16% fewer cells,
nearer the planned 28,000, and better slack. The replicated segment-select
registers are still merged into one copy per tap by synthesis, which ``keep``
does not stop. The select stage has 90 ps to spare at one tap, so this is left
open and listed.
