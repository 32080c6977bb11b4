Bench checks for two faults that passed CI (run 38)
===================================================

Two one-line faults in the RTL of commit ``1430335`` passed every CI test, and
both show at the ports of ``redwing_dpd``. The RTL is unchanged. The bench
and its vectors now fail on each, from commit ``27e7b9e`` on. Commit
``ce77535`` moves two repeated sequences of the new tests into tasks, and
every failure below was seen again there. Run 38 is ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels at ``ce77535``.

The envelope's 3|Q| against |I| comparison
------------------------------------------

The fault builds the carry-save tree of that comparison with three operands
in place of four (``rtl/lane_envelope.v``, the ``v3_less_u_tree``), which
drops its constant row. This row carries the sign bits and the +1 of the
inverted row, so the choice of the CORDIC's second rotation goes the other
way near the tie, and m comes out one LSB low.

- A simulation of the envelope unit alone, with and without the fault, ran
  outside the repository. It covered all 742,693 sign and magnitude pairs
  with 3|Q| - |I| from -8 to 8. m differs on 21,395 of them, always by one
  LSB and always where 3|Q| - |I| is 0 to 3. The unit without the fault
  agreed with the model on every pair.
- No vector family of the bench put samples there. The random families hit
  such a pair about once in 10^5 samples, and under the identity set a step
  of m moves no output.

The vectors now hold a ties family (``tests/cases/README.rst``). Its samples
lie on the ties of the CORDIC's sign decisions in iterations 1 to 3, on all
seven rays and in every quadrant. Each is kept only where its output under
set A moves when m moves by one LSB either way. The ``rounding`` run plays
the family after its rounding stream, first under set R, then under set A.
14 of the 2,048 samples fall where the fault acts. On the faulty RTL the run
fails at lane 5, output 3179, one LSB off in I.

The response handshake of the AXI slave
---------------------------------------

The fault inverts the read response's handshake term in the slave's respond
state (``rtl/axi_slave.v``). It acts three ways:

- ``s_axi_rvalid`` stays high for a cycle after its handshake;
- a read response is dropped after one cycle if ``s_axi_rready`` is low;
- the slave goes idle while a write response waits for ``s_axi_bready``, and
  takes the next access.

The bench's master raised ready with valid and read nothing after the
handshake, so none of these showed. Two changes now catch them:

- A check in every run judges the handshake rules at each sample point:
  - a response follows an address (and, for a write, data) taken on an
    earlier edge;
  - valid and payload hold until ready;
  - no address or data is taken while an earlier access waits for its
    response, since the slave serves one access at a time.
- The ``memory`` run adds two held responses:
  - a write whose ``s_axi_bready`` is held six cycles, with a read offered
    meanwhile;
  - a read whose ``s_axi_rready`` is held, with a write offered meanwhile.

On the faulty RTL every run fails at its first read (edge 58): a read
response with no read outstanding.

Each rule was also seen to fail, for reads and for writes, on five more small
faults in the slave, made outside the repository:

====================================================  ===================================================
fault                                                 first failure in the ``memory`` run
====================================================  ===================================================
idle after one cycle while a write response waits     read address taken while an earlier access waits
read response dropped whatever ``s_axi_rready``       ``s_axi_rvalid`` fell before ``s_axi_rready`` rose
``s_axi_rdata`` counting up while its response waits  read response changed before ``s_axi_rready`` rose
``s_axi_bresp`` inverted while its response waits     write response changed before ``s_axi_bready`` rose
``s_axi_bvalid`` raised for a read as well            ``s_axi_bvalid`` high with no write taken
====================================================  ===================================================

The ``workload`` run passes on the first four, since its master never holds
ready, and fails on the fifth.

Run 38
------

Figures from ``signoff run --only lock,design,bench,coverage,mutants`` at
``ce77535``: the top's in CI's ``top-bench`` check on a clean clone, with an
empty HOME, and the lane's in a run of its own.

=================  ==========================  ==========================
figure             top                         lane
=================  ==========================  ==========================
bench              12 runs, 25 of 25 items     11 runs, 15 of 15 items
RTL simulation     13.6 s over all runs        7.1 s over all runs
lines / branches   99.6% / 98.9%               100% / 98.4%
mutants            28 of 30, 17 of 20 control  29 of 30, 20 of 20 control
=================  ==========================  ==========================

The mutant figures are those of run 34 on the same draw. The top's five
survivors are the five that record 19 explains, under the numbers 5, 17, 97,
100 and 107. The lane's one is its equivalent carry bit. The RTL is
unchanged, so the layouts and sign-off figures of run 36 stand.

Not run: gatesim on the synthesized and final netlists. No build of them
exists at this commit. Until the next ``make signoff``, the netlists have
met the bench of record 27 and not the two checks above.
