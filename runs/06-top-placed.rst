Top placed at the slow corner
=============================

The first complete placement of ``redwing_dpd`` (run 06, the band fence of
record 04 in place) missed by 366 ps:

.. code-block:: text

   tns max -183791.69
   wns max -366.07
   u_lane0/scan_en (dpd_lane)                                       494.82  860.89 -366.07 (VIOLATED)
   u_sequencer.u_weighting.product_q_low_2[23]$_DFF_P_/D            833.47 1173.62 -340.15 (VIOLATED)
   u_memory_access.read_data[8]$_DFFE_PP_/D                          836.6  1078.1  -241.5  (VIOLATED)
   u_axi_slave.access_data[12]$_DFFE_PP_/D (cfg_clk)               1715.51 1910.07 -194.57 (VIOLATED)

We read the paths and found three causes.

* Wires to lane pins were left unbuffered. The lane's timing view gives its
  pins no transition limit, so neither slew nor fanout repair touched a net
  whose only long stretch ends at a lane pin. ``u_lane0/buf_restart`` carried
  803 ps of wire delay from one BUFx24 across 300 um, and the scan enable
  reached the lanes the same way. The SDC now applies the library's 320 ps
  transition limit to every pin.
* The weighting unit formed a 17x8 partial product and its carry-propagate add
  in one cycle (about 700 ps of logic after 300 ps of wire), and its input was
  an 8:1 selection of the SRAMs' read words across half the die. The products
  now end in a carry-save pair and are added in the next cycle, each
  coefficient SRAM's read word is registered beside it (``u_coef_readN``), and
  the eight are merged a cycle later. The update takes no longer.
* The AXI slave's decisions used the core reset straight from the reset tree
  (272 loads). It now has a flop of its own on ``cfg_clk``.

After these changes (run 07):

.. code-block:: text

   tns max -8833.20
   wns max -40.30
   u_sequencer.u_weighting.sum_q_2[13]$_DFF_P_/D                     833.65  858.28  -24.64 (VIOLATED)
   u_register_file.trigger_ignored[0]$_SDFF_PN0_/D (cfg_clk)        1736.19 1749.21  -13.01 (VIOLATED)

The worst path, -40.3 ps, is a transmit output against its forwarded clock with
ideal clocks, which the clock tree balances. The top's placed cells number
15,046 (2,580 um2), 3.9% of them SLVT. The die is 611.8 x 203.9 um (3.0:1),
with the lanes at a pitch of 77.184 um, so the channels are 10.008 um.

What is still wrong: ``scan_mode`` is held by case analysis in the functional
SDC, so repair leaves its net alone, and it reaches the eight lanes with
transitions of several nanoseconds. The electrical check will fail on it until
the net is buffered by its own step. Hold is not judged before the clock tree.
