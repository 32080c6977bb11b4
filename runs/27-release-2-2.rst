Release 2.2: reset-edge and buffer-flag repairs in a new layout (runs 33 to 37)
================================================================================

Release 2.1 was a metal-only ECO on release 2.0, and three more faults were
found against the interface specification. Two are at the core reset edge in
the sequencer, and one is in the lane's buffer flags. The lane's change alone
touches all eight placed copies, so we took the repairs, and release 2.1's
latch fix with them, into a new base-layer layout of both levels. Release
2.1's ECO files (``metal1.mk``, ``eco/``, ``signoff/redwing_dpd_metal1.toml``
and ``designs/redwing_dpd_metal1.json``) stay in the tree and run at commit
``3342572``. ``make signoff`` and ``make ci`` no longer use them.

Run 33 was the first layout of both levels at commit ``b7a8448``. The lane
missed its IR drop limit, so its grid was changed and run 34 built the lane
again and the top on it.

The faults
----------

* TRIG_IGNORED counted a CMD.UPDATE that the core reset dropped at k = -1
  while an update ran. The count was formed from the state and the taken
  command, neither of which sees the sequencer's own reset.
* UPDATE_DONE was raised for a swap that the core reset stopped inside the
  sequencer's three-stage distribution. The event was set from the release
  decision, one to three edges before the swap left the sequencer.
* A lane that ran empty reported OVERFLOW. The five-bit fill wraps to 31 and
  below once reads pass writes, and the compare was unsigned.

Faults 1 and 2 and release 2.1's latch have one cause: an event, count or
latch raised for an action that the sequencer's reset then stops. The
sequencer now gates the latch load, the latch event and the ignored-trigger
count with its reset, and raises UPDATE_DONE on the edge that loads the
distribution's last register, gated the same way. We read the capture unit
and the buffer control for the same pattern. The capture's CAPTURE_DONE is
set on the edge that its last memory write lands, and the buffer control's
error event only for an error that a lane has already reported, so neither
needed a change.

The buffer now reads the fill as an offset from eight, the centre. A fill of
0 or 24 to 31 is underflow and one of 14 to 23 overflow. A reading of the
repair against a stopped receive clock showed that a fill that goes on falling
wraps past 23, after which the compare alone reports OVERFLOW again, about 17
cycles after the UNDERFLOW. Each flag therefore keeps the direction that it
was raised with until the fill is back in the band from 1 to 13 (``b7a8448``).

Failing tests first
-------------------

The checks extend existing runs, since the design file already holds the
twelve runs that sign-off allows. Release 2.1's bench patch is now part of the
bench. On release 2.0's RTL (commit ``3342572``), the new checks fail with::

    BENCH FAIL [command_reset] edge 85463: TRIG_IGNORED reads 00000001 after an UPDATE that the core reset dropped at k -1 while an update ran, expected 00000000
    BENCH FAIL [core_reset] edge 8651: strobe held on X, core_rst_n falling after X: IRQ_STATUS reads 00000001 with irq 1, expected 00000000 with irq 0 (swap not sent)
    BENCH FAIL [core_reset] edge 9121: strobe held on X+1, core_rst_n falling after X: IRQ_STATUS reads 00000001 with irq 1, expected 00000000 with irq 0 (swap not sent)
    BENCH FAIL [core_reset] edge 9591: strobe held on X+2, core_rst_n falling after X: IRQ_STATUS reads 00000001 with irq 1, expected 00000000 with irq 0 (swap not sent)
    BENCH FAIL [errors] edge 11949: BUF_ERROR reads 00004040 with lane 6 eight samples behind, expected 00000040 (UNDERFLOW alone)
    BENCH FAIL [restart] edge 4855: BUF_ERROR reads 00002420 with lane 2 eight samples ahead and lane 5 seven behind, expected 00000420

``command_reset`` also fails there on its two P_LATCHED lines at k = -1,
which release 2.1's patch added. The other eight runs pass on release 2.0.
The ``restart`` run had judged BUF_ERROR under a mask that hid exactly the
bit this fault sets, and now judges the whole register.

The ``errors`` run also slips lane 6 by twenty samples each way, far enough
for the five-bit fill to wrap past 23 (slow) and 24 (fast). With the offset
compare alone, at commit ``520c9e9``, it fails with::

    BENCH FAIL [errors] edge 18761: BUF_ERROR reads 00004040 with lane 6 20 samples behind, expected 00000040 (UNDERFLOW alone)
    BENCH FAIL [errors] edge 23515: BUF_ERROR reads 00004040 with lane 6 20 samples ahead, expected 00004000 (OVERFLOW alone)

On the current RTL all twelve runs pass. The ``core_reset`` sweep moves a
swap-releasing strobe from X - 20 to X + 3 around a core reset that falls
after edge X. A swap is sent, with its UPDATE_DONE and ``irq``, for a strobe
first held on X - 1 or earlier, and for X to X + 3 neither follows. With
the core registers resetting on X + 3, a strobe held on X has its swap in the
distribution's last stage on that edge, so it is stopped there. The bench
cannot look inside the lanes, so where the lanes reset before a sent swap
takes effect it judges the event by the specification's timing, and only the
X - 20 case shows the new set at the outputs.

The model's ``command_outcome`` now says whether a dropped UPDATE counts in
TRIG_IGNORED, and ``swap_outcome`` and ``buffer_flags`` give the other two
outcomes. Its 52 tests pass, and the bench vectors it writes are unchanged.

Review
------

A reading of the RTL change against the interface specification by a reviewer
with no part in it worked the reset edges cycle by cycle in small simulations
of the sequencer, the capture unit and the buffer. It found the stopped-clock
case above (design review R36), a lane that reaches ready 18 to 24 cycles early
and so starts with a fill of 24 to 30, which now reads as underflow (R37,
outside the interface), a swap that has left the sequencer when the reset
arrives, which keeps its UPDATE_DONE although the lanes' reset two edges later
returns them to the identity set (now stated in both specifications), and the
lane port table, which now points to the compare. It found the three repairs
right at every k from -3 to 4, for strobes around the reset edge and for a cfg
reset swept around the release.

Run 33, the first layout
------------------------

``make -j2 lane-final top-final THREADS=7`` at ``b7a8448`` built the lane's
GDS in 42 minutes and the top's 2 h 32 min after the start. The lane's sign-off without its function group passed
every check but one::

    FAIL  ir           1 of 2 items passed, 516 s
            fail drop/VDD: 0.54357 % (at most 0.5), 3.8 mV at _34966_ (65.178, 76.95)

The lane's twelve M5 strap pairs began 0.24 um from the core's west edge, so
the last VDD strap stood at x = 61.45 um and the rails ran 4.0 um east of it,
fed from one end. Run 33 placed a clock leaf buffer, a BUFx6f, a hold buffer and
a flop on the last 2 um of the rail at y = 76.95 um. Run 31's worst VSS
node was the same rail end (record 25). The grid now centres the pairs on the
core (offset 2.136 um, ``e0e395c``), which leaves 2.1 um of rail at either
end.

Run 33's top, built on that lane, passed the ECO rounds at round 2 (func SS
setup +12.90 ps, shift FF hold +4.27 ps). It was not signed off, since the
lane changed under it.

Run 34
------

The lane was built again from its grid on at commit ``e0e395c`` (``make
lane-final THREADS=4``, 70 minutes) and copied into run 33's build folder,
where the content stamps kept the top's placement and reran it from the
clock tree on (``make top-final THREADS=11`` at ``4ba1723``, 75 minutes,
ECO round 2 kept). The lane's sign-off ran at ``603162c`` and the top's, with
the own checks, at ``145a802``, each with ``--record``. This is not one clean
``make signoff``.

::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL redwing_dpd (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
            fail slew/func/TT: 107.09 ps (at most 60), u_sequencer.u_weighting.sum_q_2[21]$_DFF_P_/CLK; 1 of 2327 pins over

===================================  ==============  ==============
figure                               run 31          run 34
===================================  ==============  ==============
lane setup, hold                     +14.87, +8.50   +10.99, +8.32
lane drop VDD, VSS                   0.38%, 0.44%    0.34%, 0.33%
lane power                           16.69 mW        16.98 mW
top setup, hold                      +4.89, +5.65    +12.85, +3.44
top drop VDD, VSS                    2.44%, 2.18%    2.48%, 2.22%
top power                            207.02 mW       209.24 mW
insertion at SS, FF                  562.2, 363.9    571.7, 363.1
register skew at SS, FF              81.7, 60.5      86.9, 63.2
skew over every sink at SS, FF       not judged      133.3, 83.1
lane skew at SS                      34.3            52.3
===================================  ==============  ==============

Slack and drop are sign-off's, the clock figures flat, all in ps or as
given. The top's worst setup is no longer a capture SRAM read path.

The lane's crossing of its buffer entries into R is now listed with the true
reason, and sign-off prints it as listed and not verified (2,480 crossings).
The port buffer item gave the same 536 ports on signoff 1.6d, and ``make
port-buffers`` passes on all 686.

The top fails on one clock pin. ``sum_q_2[21]`` of the weighting unit, at
x = 417 um, hangs on ``clknet_leaf_16_core_registers_clock``, whose buffer
stands at x = 556 um among eight flops of the capture unit, so its slew is
107.1 ps at TT against the kit's 60 ps. The ECO rounds judge data slew at SS
and FF, and no stage checks clock-pin slew at TT. The fix is to check it in
the ECO rounds and to hang such a flop on its nearest leaf, which needs
another route of the top and sign-off. We have not made it.

Of 397 own ``RESULT`` lines, one fails, the block's skew over every
``core_clk`` sink at SS (133.3 ps against 100 ps). The earliest sink is the
west capture SRAM's pin, 76.2 ps before the registers' mean of 514.6 ps, and
the latest register arrives 57.1 ps after that mean. The designed SRAM lead
of 60 ps leaves the block an aim of 90 ps, and the register spread (86.9 ps)
is over its 70 ps aim. A smaller lead would take setup time from the capture
SRAMs' read paths, so no attempt to meet it was run. The miss stands in
``signoff/pending``. Everything else passes: flat timing in both modes at SS
and FF, both window tables on every lane, scan shift through all 18 chains,
four-state reset, port buffers, SLVT share, utilization, floorplan and scan,
and the spare check (farthest logic cell 9.4 um from a lane group and 60.4 um
from a top group).

The lane's mutants leave one survivor, an output bit of the adder that forms
``x_low`` in ``lane_cordic_step.v``, of which only the carry is used, so no
input can show it. The top's five survivors are the ones of earlier runs.

Run 35
------

Run 35 is ``make -j2 signoff THREADS=11 SIGNOFF_LANE_JOBS=4
SIGNOFF_FLAGS=--record`` at commit ``a74c6e3``, in the build folder of run
34. Every lane stage and the top's stages up to placement kept their content
stamps, so the top ran again from its clock tree, and both levels were signed
off and checked again.

The clock stage now moves a register that stands more than 40 um from its
leaf buffer to the nearest leaf of its tree. It moved the weighting register
of run 34 from 145.2 um to 1.8 um, and a capture register from 87.9 um to
1.8 um. Each ECO round does the same, trims the lane trunk's buffers on the
extraction, and counts clock-pin slew over 60 ps, far registers and a lane
pin spread over 15 ps in its miss. The first ECO round stopped in detailed
routing with DRT-1231 on the scan enable pin of a capture register, whose
net the round had not touched. With the retry of ``flow/redwing_dpd/eco_route.tcl``
the route ran again once and finished. The ECO's miss went from 361.6 to 24.6
and 11.7 in two rounds. After the second, the lanes' pins spread 7.4 ps at SS
and 22.5 ps at FF, and hold in shift mode at FF read -4.19 ps.

================================  ============================================
item                              run 35
================================  ============================================
lane sign-off                     SIGNOFF PASS, 27 passed
top sign-off                      SIGNOFF FAIL on ``slack``: hold/shift/FF
                                  -4.19 ps, ``s_axi_wdata[5]`` to
                                  ``u_axi_slave.access_data[5]``, 17 of 5,890
                                  endpoints; open on the 'tool:' port buffer
                                  row (536 ports)
top clock-pin slew at TT          24.6 ps at most, against 60 ps
top setup                         +12.85 ps (func SS)
top drop                          2.48% (VDD)
block skew, every sink            119.0 ps at SS (fails 100 ps), 93.4 ps at FF
register skew                     64.1 ps at SS, 71.1 ps at FF
insertion                         566.1 ps at SS
own ``RESULT`` lines              397, two fail (shift FF hold, block skew)
================================  ============================================

The hold miss is on inputs of the AXI slave in shift mode at FF, which the
ECO's repair did not reach in its two rounds.

Run 36
------

The ECO repairs under the functional constraints, where the AXI inputs count
from the ``cfg_clk`` register nearest the mean. In shift they count from the
``scan_clk`` register nearest the mean, and the AXI slave's registers get
``scan_clk`` 49 ps after it at FF:

::

    Startpoint: s_axi_wdata[5] (input port clocked by scan_clk)
    Endpoint: u_axi_slave.access_data[5]$_DFFE_PP_
                            317.31  317.31   clock network delay (propagated)
                                    372.93   data arrival time
                            366.33  366.33   clock network delay (propagated)
                                     -4.19   slack (VIOLATED)

The two modes cannot share one session, since an input delay with a
reference pin can be neither replaced nor unset, and reading the shift SDC
over the functional one stopped on it. Each ECO round now reads every
input's hold slack in shift on the round's extraction at both corners, in a
session of its own (``flow/redwing_dpd/eco_shift_slack.tcl``), and buffers
the net of each port that lacks 5 ps (``flow/redwing_dpd/eco_shift_hold.tcl``).
On run 35's last round it listed 27 such inputs and gave each one BUFx2 of
11.1 ps at FF.

Run 36 is ``make -j2 signoff THREADS=11 SIGNOFF_LANE_JOBS=4
SIGNOFF_FLAGS=--record`` at commit ``e906d75`` in run 35's build folder, then
``make handoff RUN=36``. Only the top's ECO stamp changed. The first round
buffered one input (``scan_in[17]``) and the second 37, with 42 buffers.
The ECO's miss went from 361.6 to 38.5 and 5.5, and what is left is the lanes' pin spread at FF
(20.5 ps against 15 ps).

::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN redwing_dpd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==================  ==================
item                              run 35              run 36
================================  ==================  ==================
top hold, shift FF                -4.19 ps            +5.87 ps
top hold, func FF                 +5.09 ps            +5.87 ps
top setup (func SS)               +12.85 ps           +12.85 ps
top drop VDD, VSS                 2.48%, 2.22%        2.48%, 2.22%
top power                         209.24 mW           209.24 mW
top cell area                     2,614.1 um2         2,617.2 um2
block skew, every sink, SS / FF   119.0 / 93.4 ps     119.0 / 90.4 ps
register skew, SS / FF            64.1 / 71.1 ps      64.1 / 68.1 ps
insertion at SS                   566.1 ps            566.1 ps
own ``RESULT`` lines failing      2 of 397            1 of 397
================================  ==================  ==================

The top's one open item is the 'tool:' port buffer row, and ``make
port-buffers`` passes. The one own line that fails is the block's skew over
every sink, in ``signoff/pending``.

Run 37
------

Over every ``core_clk`` sink the skew is the latest register (566.1 ps at
SS) against the earliest SRAM pin (447.1 ps). The SRAM pins lead the
registers' mean (524.5 ps) by 60 ps by design and by up to 18 ps more from
their trim, so even on their aim they would leave 101 ps. Run 37 tried a lead
of 30 ps, which aims the block at about 71 ps. On run 35's final database the
SRAM inputs had 16.0 ps of hold at FF at worst (``u_capture_in_ram``), enough
for the hold repair to take up the 18 ps that the later pins cost there.

It ran at commit ``37d6ef1`` in a copy of run 35's build folder (``make
build/redwing_dpd/final/6_final.gds THREADS=8``, then the top's sign-off and
own checks), from the top's floorplan on, with the lane's stamps kept. The
global route stage already ended at -10.6 ps of setup, and the ECO kept its
first round:

================================  ==================  ==================
ECO check                         round 1             round 2
================================  ==================  ==================
func SS setup                     -27.25 ps           -30.95 ps
func FF setup                     -14.20 ps           -16.59 ps
func FF hold                      +4.77 ps            +5.05 ps
================================  ==================  ==================

The worst path is a capture SRAM read net. On round 1's extraction at SS:

::

    Startpoint: u_capture_in_ram.u_macro
    Endpoint: u_capture.in_word[1]$_DFFE_PP_
         1   25.3   42.1   35.3  486.1 ^ u_capture_in_ram_u_macro_clock_drive_3/Y (BUFx8_ASAP7_75t_SL)
         1   71.2   38.2  239.8  729.0 v u_capture_in_ram.u_macro/rd_out[1] (fakeram_256x128)
         1    1.4   28.5  608.6 1337.6 ^ _18462_/Y (NAND2x2_ASAP7_75t_SL)
                                 -27.3   slack (VIOLATED)

Flat timing of the final netlists gave the same picture. The lead alone met
the skew target, and setup failed:

================================  ==================  ==================
flat figure                       run 36, lead 60     run 37, lead 30
================================  ==================  ==================
skew over every sink, SS / FF     119.0 / 90.4 ps     87.4 / 68.1 ps
earliest sink at SS               447.1 ps            480.3 ps
latest register at SS             566.1 ps            567.7 ps
setup, SS / FF                    +11.0 / +21.5 ps    -25.5 / -12.9 ps
hold, FF                          +5.87 ps            +4.77 ps
================================  ==================  ==================

Its sign-off failed on that one path and on the slew at the far end of a
read net. Its recorded figures stay in its own checkout, since the release
is run 36's:

::

    SIGNOFF FAIL redwing_dpd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
            fail slew/func/SS: 1 pins over; worst _17100_/C 0.3347 ns (at most 0.32)
            fail setup/func/SS: -0.027255 ns (at least 0), u_capture_in_ram.u_macro/rd_out[1] to u_capture.in_word[1]$_DFFE_PP_/D; 1 of 8491 endpoints miss, by 0.02726 ns in all

The read net loads the SRAM pin with 71.2 fF, and the NAND at its far end
takes 608.6 ps. The SRAM's view gives the pin a slew from its load alone, so
no repair buffers it, and the setup that the 60 ps lead gives these paths is
what they need. The lead goes back to 60 ps, and the block's skew stays a
listed miss. Buffering the read nets near the SRAM (design review R30) is the
change that would let the lead shrink. Only one endpoint missed, so a buffer
on the worst read nets near the SRAM, made in the ECO, may be enough. We have
not tried it.

Not run
-------

* Buffers on the capture SRAMs' read nets (design review R30), which are as
  before.
* A bench check of a lane that reaches ready early (R37), which lies outside
  the interface.
