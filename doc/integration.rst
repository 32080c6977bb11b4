Integration notes
=================

Redwing-DPD sits between the transmit front end, which sends crest-reduced
samples on eight forwarded clocks, and the converter tile, which abuts its whole
south edge. These notes give what the SoC and its software must do for the
block to work as specified.

Clocks and resets
-----------------

* ``core_clk`` (1105.92 MHz) and ``cfg_clk`` (552.96 MHz) must come from the
  same generator, with ``cfg_clk`` rising on every other ``core_clk`` rising
  edge. The block times every path between them as synchronous.
* ``rxN_clk`` must be frequency-locked to ``core_clk`` by the radio's
  reference. Its phase is free and may drift slowly. A drift of more than five
  samples in either direction from the start fills or empties the elastic
  buffer and raises ``BUF_ERROR``.
* ``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles with
  ``core_clk`` running. ``cfg_rst_n`` must be held low for at least two
  ``cfg_clk`` cycles with ``cfg_clk`` running.
* ``scan_mode`` is static. It must be low in functional operation.
* ``scan_en`` must be low in functional operation. In a scan test it is driven
  on ``scan_clk`` and must be stable for at least one ``scan_clk`` period
  (5 ns) before a capture edge.

Receive lanes
-------------

* The front end must hold ``rx_valid`` low on all eight lanes from the start of
  a core reset or a buffer restart until ``STATUS.BUF_ARMED`` reads one. The
  lanes then start on the first sample with ``rx_valid`` high, which must come
  on the same ``rx_clk`` cycle on every lane. If ``rx_valid`` stays high through
  the release, the lanes do not start, and ``STATUS.LANE_STARTED`` stays zero.
* Data and valid must be stable from 200 ps before to 200 ps after each rising
  edge of ``rxN_clk`` at the pins.

Transmit lanes
--------------

* Every transition of ``txN_i``, ``txN_q`` and ``txN_valid`` falls within 60 ps
  of the rising edge of ``txN_clk`` at the pins. The converter tile centres its
  own sampling clock.
* The latency from a lane's buffer output to its pins is 14 ``core_clk``
  cycles on every lane. The lanes stay aligned sample for sample.

Software
--------

A typical start:

1. Write the coefficient memories (low half, then high half of each word) and
   the thresholds in words 254 and 255 of each antenna.
2. Write ``P_REF0`` to ``P_REF5``, then ``CTRL`` with the configuration,
   ``POWER_SHIFT`` and, if updates follow the frame strobe, ``ARM`` and
   ``SWAP_ON_STROBE``.
3. Write ``CMD.UPDATE`` for a first update, or wait for the next strobe.
   ``IRQ_STATUS.UPDATE_DONE`` follows every swap.

Software must not rely on the order of two triggers that meet while an update
runs. The second is counted in ``TRIG_IGNORED`` and dropped. A buffer error is
cleared with ``CMD.BUF_RESTART``, after which the front end must hold
``rx_valid`` low again until ``STATUS.BUF_ARMED``.

Physical
--------

* The south edge pin order is fixed by the converter tile: rx0, tx0, rx1, tx1
  and so on from the west, each lane's 33 bits as I[0] to I[15], the forwarded
  clock, Q[0] to Q[15] and valid.
* The AXI4-Lite, clock and reset pins are on the north edge, ``frame_strobe``
  on the west edge and the scan pins on the east edge.
* The supply is taken from bumps at a 50 um pitch in each direction on M9,
  in rows 50 um apart, with VDD and VSS alternating every 25 um along a row
  and from row to row (``signoff/redwing_dpd.bumps.toml``).
  Signals route to M7. M8 and M9 carry power only.
