Lane first synthesis and tap count
==================================

The first ORFS synthesis of ``dpd_lane`` ran at the planned ``NUM_TAPS`` of 2
(slow corner, RVT first with LVT and SLVT, no adder map, DFFHQx4 barred). We
counted cells to set ``NUM_TAPS``, which the specification makes the only
sizing parameter, aiming at the planned 28,000 cells of a lane.

.. code-block:: text

   NUM_TAPS 2   41059 cells   5293.0 um2 (ORFS synthesis, synth_stat.txt)
   NUM_TAPS 1   26882 cells   3445.9 um2 (ORFS synthesis, synth_stat.txt)

The generic Yosys counts before mapping (``synth -flatten``) were 24,552,
39,775 and 54,847 cells at one, two and three taps. A second tap adds about
14,000 cells (its gain, its complex product and its 448 coefficient bits in
each of the two banks).

=========  ===========  ==============  ============================
NUM_TAPS   lane cells   eight lanes     with 11,500 of top logic
=========  ===========  ==============  ============================
1          26,882       215,056         about 226,600
2          41,059       328,472         about 340,000
=========  ===========  ==============  ============================

One tap is nearest 28,000 (4% under), so ``NUM_TAPS`` is 1 in the lane and in
the top's matching constant. The total is then about 6% under the planned
240,000 cells, and the top's logic is about 11,500 cells against an estimate
of 16,000. Nothing was added or cut to close either gap.

What this leaves: the bench vectors were regenerated for one tap, and the R6
bench case now exercises the swap with one tap only. The model's tests still
cover two and three taps.
