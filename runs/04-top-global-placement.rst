Top global placement: divergence and the band fence
===================================================

The first global placements of ``redwing_dpd`` stopped with

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The top has 16,565 movable cells (2,658 um2) in a core of 124,076 um2, of which
the eight lanes and ten SRAMs cover 83,719 um2, so the density target was not
the cause. Overflow fell to 0.65 within 400 iterations and then stayed there
while the density penalty grew by twenty orders of magnitude. The same plateau
came with the rows under the lanes removed (0.645), without timing-driven mode
(0.71) and without the initial placement (0.72), and moving the two capture
SRAMs 65 um apart made it worse.

Cause: the initial placement puts the cells at the centre of the core, which
is the top edge of lanes 3 and 4. Cells that land inside a lane sit in a
uniformly full region, where the density field has no gradient, and about 65%
of the cell area never left. Dumping the cell positions of a diverged run
showed them at the corners of the lane row, where the last steps threw them.

Fix: ``flow/global_place.tcl`` puts every movable cell in a group with an
exclusive region over the band above the lanes (``place_above_blocks`` in the
top's settings) for global placement only, and removes the group afterwards,
so that repair and legalization are free. With the fence the same database
converged:

.. code-block:: text

   593 |   0.0996 |  5.748960e+05 |          |  3.82e-05 | band_cells
   [INFO GPL-1016] Region 'band_cells' placement finished at iteration 593

The lane's timing view was also wrong for a placement run. Written before any
clock tree, it gave ``rx_clk`` a clock tree path of 1,209 to 1,669 ps (one
clock-mux cell driving 550 flops), which the top counted against every receive
input (slack -1,097 ps at each ``rx*_i`` pin). ``flow/abstract.tcl`` now builds a
trial clock tree in its own session, not saved, before writing the view. The
trial tree gave ``core_clk`` 219 to 271 ps and ``rx_clk`` 153 to 190 ps of
latency, near the plan's 200 ps lane budget.
