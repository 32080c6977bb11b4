Both levels rebuilt from a clean checkout
=========================================

Run 26 measured the two-corner clock trim (record 20) on run 24's build
folder: the stages before the ECO were reused because their stamps matched.
Run 27 rebuilds both levels from nothing at commit ``c4af62c``, to show
that one ``make signoff`` from a clean checkout gives the same result.

Run 27
------

A fresh clone of commit ``c4af62c``, with ``build/`` linked to an empty
folder, then::

    make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=8 RUN=27

``make signoff`` ended ``EXIT 0 in 9660 s`` (2 h 41 min; run 24, at commit
``3b65367``, took 2 h 26 min). For its first 14 minutes a two-core
sign-off run of the ``electrical`` group on run 26's database (below) ran
beside it. Both levels went from synthesis to GDS, then both sign-off
runs and every own check ran.

The lane's ECO printed the same lines as run 24's and stopped after round 1.
The top's ECO printed the same lines as run 26's; round 0's functional SS
line and round 1 read::

    ECO func SS setup -150.69 hold 15.75 slew 26 capacitance 0 clock 135.78
    ECO round 0: miss 650.05
    ECO func FF setup 88.73 hold 3.42 slew 0 capacitance 0 clock 0.00
    ECO func SS setup 22.14 hold 21.81 slew 0 capacitance 0 clock 0.00
    ECO shift FF setup 2026.97 hold 3.40 slew 0 capacitance 0 clock 0.00
    ECO shift SS setup 1778.97 hold 19.00 slew 0 capacitance 0 clock 0.00
    ECO round 1: every check passes

Placement
---------

The placement stage's repair ended at WNS -29.52 ps in the lane
(``tx_i[10]``) and -32.50 ps at the top (``tx0_q[11]``), both transmit
outputs against an ideal forwarded clock, before detailed placement. A
count of the placed databases, leaving out taps and the SRAMs, gives
26,682 cells a lane and 14,499 at the top, 227,955 in the block (run 05
counted 26,706 a lane and run 08 14,966 at the top, on the builds of
their day). After routing sign-off counts 28,152 a lane and
16,044 at the top, 241,260 in all. The lanes' outlines in the top's final
database stand 10.008 um apart.

Sign-off
--------

The lane's sign-off ends::

    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's (``-j 12``) ends::

    OPEN  electrical   12 of 13 items passed, 1294 s
    SIGNOFF OPEN redwing_dpd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the port buffer check, the 'tool:' row of the pending
list. With ``--record`` the record check writes ``runs/signoff.csv``
instead of comparing with it, so it counts as not applicable here; run 26
compared the same figures with run 24's file and passed. The file
committed with this record is run 27's. Against run 24's it moves four
figures: the top's cell area from 2,607.46 to 2,603.46 um2, its hold slack
from +0.533 to +3.404 ps, its power from 207.027 to 207.028 mW and its
wire from 477,293 to 477,215 um.

=====================================  ==========================
figure (top, sign-off)                 run 27
=====================================  ==========================
setup, worst mode and corner           +11.98 ps (func, SS)
hold, worst mode and corner            +3.40 ps (shift, FF)
static IR drop, VDD / VSS              2.44% / 2.18%
power at TT, ``workload``              207.03 mW
mutants, all / in control logic        93.3% / 85.0%
DRC                                    0 judged markers; 109,612
                                       in 19 rules that stock
                                       blocks break, on 261 of
                                       1,302 windows
LVS                                    0 shorts, 0 of 17,975 nets
                                       open
=====================================  ==========================

The lane's mutants are 100% (30 of 30) and 100% in control logic, with the
bench of run 25.

Own checks
----------

All 235 ``RESULT`` lines of run 27 pass or are information, and each has
the value of run 26's line of the same name: flat timing in both modes at
SS and FF (func setup +14.16 and +21.44 ps, hold +13.75 and +3.42 ps),
insertion 576.9 and 368.7 ps, block skew 65.8 and 46.9 ps, lane skew 31.4
and 18.1 ps, ``cfg_clk`` +17.8 and -10.6 ps, ``rx_clk`` skew 2.97 and 2.69
ps, both window tables on every lane at SS and FF, the SLVT share, lane
utilization, four-state reset, scan shift through all 18 chains and the
port buffer check (686 ports). The floorplan and scan check passed on both
final databases.

The flat session's port budgets are taken at the top's registers nearest
their mean arrival: 509.8 ps for ``core_clk`` and 517.2 ps for
``cfg_clk`` at SS, 319.3 and 318.4 ps at FF (run 24: 499.8, 497.8, 308.6
and 287.7 ps). The forwarded clocks leave the pins 523.5 to 543.3 ps after
``core_clk`` at SS and 341.3 to 354.7 ps at FF.

The 'tool:' row tried again
---------------------------

``signoff run signoff/redwing_dpd.toml --only electrical`` with its own
output folder, on run 26's final database and with signoff 1.6d, took
842 s and gave the same item as before::

    fail port_buffers: 536 ports meet logic with no buffer or pad between: rx0_i[0], rx0_i[10], rx0_i[11], rx0_i[12], rx0_i[13] and 531 more

The row stays, with ``make port-buffers`` standing in.

Hand-off
--------

``make handoff THREADS=8 RUN=27`` built every view of both levels in 263 s.
Both manifests read commit ``c4af62c0afc8`` and run 27, with no ``-dirty``:
the record step's ``runs/signoff.csv`` was set aside before the hand-off
and put back after it. ``make pictures`` then redrew the four layout
pictures from run 27's databases; three came out byte for byte as before,
and the routed top changed, since its ECO differs from run 24's.

What this run did not do
------------------------

It changed nothing in the design or the flow, so it closes no figure that
run 26 had not already met. The weaknesses listed in the README stand: the
SRAM pins lead by up to 81 ps at SS, the clock tree and global route
stages balance to a lane latency about 16 ps short, and the capture SRAMs'
own clock branch (design review, R19) is not built.
