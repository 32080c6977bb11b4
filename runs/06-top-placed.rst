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

   tns max -9999.33
   wns max -47.09
   tx0_i[0] (output)                                                  30.00   77.09  -47.09 (VIOLATED)
   u_sequencer.u_weighting.sum_i_2[12]$_DFF_P_/D                     832.74  843.50  -10.76 (VIOLATED)
   u_axi_slave.s_axi_rdata[7]$_SDFFE_PN0P_/D (cfg_clk)              1749.24 1741.39    7.86 (MET)

The register paths now miss by 10.8 ps at most. The worst path, -47.1 ps, is a
transmit output against its forwarded clock: before the clock tree the
generated clock on ``tx0_clk`` has zero latency, while the data carry the
lane's clock-to-output of 77 ps. The window is balanced at clock tree
synthesis (review finding R3), so this figure misses the 45 ps target by 2 ps
for a reason that the placed run cannot settle. The top's placed cells number
14,966 (2,573 um2), 1.1% of them SLVT. The die is 611.8 x 203.9 um (3.0:1),
with the lanes at a pitch of 77.184 um, so the channels are 10.008 um.

What is still wrong: the scan outputs are tied low in the RTL until the chains
are stitched, and their tie cells drive the east-edge pins with transitions of
up to 2.5 ns. The weighting unit's ``difference_1`` input still has a 580 ps
transition. Global placement put most of the band's logic in a strip along the
north edge. The cause is the band fence of record 04: its bottom was taken
from the highest block of any kind, and the SRAMs are blocks too, so the fence
began above the coefficient SRAMs and left the cells a strip 5 um tall.
A fence that counts only the blocks on the core's south edge (the lanes) was
tried: it spread the logic over the band, and the placed WNS became -197.9 ps
(TNS -11,858 ps). Its worst path is a 1,030 ps chain from
``u_sequencer.ignored_held`` to ``u_register_file.trigger_ignored`` (cfg_clk),
and core_clk read -71.4 ps, so the spread placement exposes RTL paths that are
too deep. The flow keeps the first fence, which
reproduces run 07, until the cause of the worse result is known.
Hold is not judged before the clock tree.
