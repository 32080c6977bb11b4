Mutants and coverage, first draw
================================

The first run of the sign-off mutant check on ``redwing_dpd`` (bench of eight
runs, ``NUM_TAPS`` 1) passed its bars with eight survivors. Coverage passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 331 s
   survivor 11 (all): rtl/lane_power.v:28: u_lane6.power.power_avg[2] stuck at 0
   survivor 14 (all): rtl/buffer_control.v:98: lane_error[2] stuck at 0
   survivor 16 (all): rtl/lane_csa_tree.v:33: bit 2 of a constant inverted
   survivor 27 (all): rtl/weighting_unit.v:109: bit 5 of 'difference_1 * delta_q_low' stuck at 1
   survivor 92 (control): rtl/capture_unit.v:106: reset stuck at 1, in the logic of u_capture.out_active
   survivor 98 (control): rtl/buffer_control.v:75: restart stuck at 1 in 'restart | (waiting & ~all_ready)'
   survivor 101 (control): rtl/dpd_lane.v:133: u_lane3.core_reset_n stuck at 1 for valid_line
   survivor 104 (control): rtl/axi_slave.v:190: 'memory_done || core_in_reset' stuck at 1, s_axi_bresp

Each survivor was answered with a better test, and the RTL was left alone.

* The ``weighting`` run plays each lane's level and then its complement, so
  every bit of ``power_avg`` is 1 and 0 on every lane, and checks
  ``POWER_AVG`` and ``P_LATCHED`` exactly. It also sweeps all seven segments
  after a weighted swap (survivor 11).
* The ``errors`` run drives each lane alone into underflow and then overflow
  and checks ``BUF_ERROR`` bit by bit (survivor 14).
* The ``rounding`` run uses a gain of 1 + 2^-14 and walks the low bits of both
  sums across the rounding point on every lane (survivor 16).
* ``core_reset`` resets the core in the middle of a second capture and checks
  that the first capture's words are kept (survivor 92).
* The reset bounds of the interface specification (``tx_valid`` low within 6
  edges, data zero within 20) are now checked on all eight lanes.

Four survivors change no output that the specification defines, so no test can
catch them:

* 27: bits 0 to 7 of that partial product reach the weighting sum unchanged,
  because every other term is a multiple of 256. Forcing bit 5 high adds 32
  only where it was low, which never carries into bit 15. This was checked
  over every 17-bit difference and 8-bit low byte.
* 98: the mutant adds ``buf_start`` pulses only while the read sides already
  run, and a running read side ignores them.
* 101: the valid pipeline is also flushed by R, which loads an invalid slot
  in reset. A reset of the specified 16 cycles or more flushes it either way.
* 104: the mutant changes ``s_axi_bresp`` only while ``s_axi_bvalid`` is low,
  where AXI gives it no meaning.

After the new tests (eleven runs, 39 s of bench in sign-off):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 49 s     lines 99.6%, branches 98.7%
   PASS  mutants      2 of 2 items passed, 373 s    all 29 of 30, control 17 of 20

Second draw, after the pipeline rework
--------------------------------------

The lane RTL changed, so the draw moved. The check passed again with five
survivors, four of them the equivalent ones above (27 is now 30, 98 is 97,
101 is 100):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 420 s
   survivor 6 (all): rtl/lane_csa_tree.v:33: u_lane6.envelope_unit.CANDIDATE[1].y_tree.LEVEL.ADDER[1].third[3]
     stuck at 1 in 'first ^ second ^ third' (Yosys's $xor, pin B, bit 20 of 22)

Survivor 6 changes no output either. The E1 candidates are summed in 22 bits,
but only bits 0 to 19 of the chosen y candidate are registered (bit 19 is its
sign). A fault in bit 20 of a carry-save row reaches only bits 20 and 21 of the
sum, which nothing reads.

Third draw, after the top's timing rework
-----------------------------------------

The top RTL changed for placed timing, and the check passed again with five
survivors (lines 99.6%, branches 98.7% before, coverage passed again). Three
are the equivalent ones above (the E1 candidate bit, ``restart``, lane 3's
valid pipeline). Two are new:

* 17: ``rtl/memory_access.v:108``: ``u_memory_access.idle`` stuck at 1. The
  core side clears every held access as soon as it loses the ``cfg_clk``
  phase, on either reset, and regains it on exactly the edge on which the
  slave's first request after the reset arrives. The mutant only lets the AXI
  ready outputs rise about three ``cfg_clk`` cycles earlier after a cfg reset,
  a time that the specification leaves open. New cases in ``core_reset`` and
  ``cfg_reset`` offer a read, a write or a command 0 to 4 cycles after each
  release and check its answer and effect; they pass with and without the
  mutant.
* 108: ``rtl/dpd_lane.v:66``: lane 6's second swap delay register not reset.
  It follows a register that the reset clears on its first edge, so it differs
  only in a reset's second cycle, when the active bank loads the identity set
  anyway. The specified reset of 16 cycles or more hides it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 621 s
