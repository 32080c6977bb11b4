Runs
====

One row a run of the flow. Slack is setup at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty. Up to placement it is
taken with ideal clocks after repair; from the clock tree on, with propagated
clocks at the last stage the run reached, and for a signed-off run it is
sign-off's own figure over every mode and corner. Hold is at the worst of SS
and FF where both were loaded. Overflow is global routing's, DRC the detailed
router's markers at the end. Area is the standard-cell area after placement
(synthesis for run 01, sign-off's figure for run 13), where it was measured.

====  ==========================  ===========  ==========  ===========  ===========  ========  =====  =========  ==========
run   level and change            stage        WNS (ps)    TNS (ps)     hold (ps)    overflow  DRC    area um2   record
====  ==========================  ===========  ==========  ===========  ===========  ========  =====  =========  ==========
01    lane, ``NUM_TAPS`` 2        synthesis    --          --           --           --        --     5,293      01
02    lane, ``NUM_TAPS`` 2        placement    -299.6      -56,902      +14.0        --        --     --         03
03    lane, pipeline reworked     placement    -29.96      -1,046       +13.9        --        --     --         03
04    top, first                  global pl.   diverged    --           --           --        --     --         04
05    lane, final settings        placement    -30.02      -1,002.8     +13.9        --        --     3,868      05
06    top, lane pins unbuffered   placement    -366.1      -183,792     --           --        --     --         06
07    top, RTL and SDC fixes      placement    -47.09      -9,999       --           --        --     2,573      06
08    top, lane views from LVT    placement    -41.82      -9,989       --           --        --     2,573      08
09    lane, chains stitched       scan         -31.17      -1,009       -4.20        --        --     --         09
10    top, chains stitched        scan         -41.82      -9,921       +29.55       --        --     --         09
11    top, trial trunk, balance   clock tree   -16.25      -16.25       +9.55        --        --     --         10
12    lane, first routed pass     sign-off     -6.56       -52.6        -393.6       0         0      4,041      11
13    lane, fixes and slew ECO    sign-off     +16.90      0            +6.66        0         0      4,058      12
14    top, routed, run 12 views   det. route   -322.17     -24,278      -66.67       0         168    --         13
15    top, SRAM pairs low         global rt.   -232.10     -2,823       +1.11        0         --     --         14
16    top, capture SRAMs at ends  global rt.   0.00        0            +10.65       0         --     --         14
17    top, port buffers at pins   global rt.   0.00        0            +9.63        0         --     --         14
18    top, SRAMs on M4 grid       global rt.   0.00        0            +9.84        0         --     --         14
18    top, first sign-off run     sign-off     -74.73      -163.7       -31.27       0         0      --         15
19    top, routed lane views      global rt.   0.00        0            +9.54        0         --     --         16
19    top, timing ECO, sign-off   sign-off     -2.78       -2.8         -9.06        0         0      2,669      16
20    lane, transmit centred      ECO rnd. 1   +16.72      0            +8.12        0         0      --         17
20    lane, sign-off              sign-off     +16.72      0            +8.12        0         0      4,052      17
21    top, trial clock trees      global rt.   0.00        0            +8.48        0         --     --         18
22    top, trim, ECO rounds       global rt.   0.00        0            +9.77        0         --     --         18
22    top, sign-off               sign-off     +4.60       0            -2.87        0         0      2,655      18
23    top, ECO trim, third try    ECO rnd. 1   -79.90      --           +0.39        --        --     --         19
24    lane, clean rebuild         sign-off     +16.72      0            +8.12        0         0      4,052      19
24    top, trim on extraction     ECO rnd. 1   +22.17      0            +0.53        0         0      --         19
24    top, sign-off               sign-off     +11.98      0            +0.53        0         0      2,607      19
25    both, bench for survivors   mutants      --          --           --           --        --     --         19
26    top, ECO trim at SS and FF  ECO rnd. 1   +22.14      0            +3.40        0         0      --         20
26    top, sign-off               sign-off     +11.98      0            +3.40        0         0      2,603      20
27    lane, clean rebuild         sign-off     +16.72      0            +8.12        0         0      4,052      21
27    top, clean rebuild          ECO rnd. 1   +22.14      0            +3.40        0         0      --         21
27    top, sign-off               sign-off     +11.98      0            +3.40        0         0      2,603      21
28    lane, release 1.1 rebuilt   sign-off     +16.72      0            +8.12        0         0      4,052      22
28    top, release 1.1 rebuilt    ECO rnd. 1   +22.14      0            +3.40        0         0      --         22
28    top, functional ECO         ECO rnd. 0   +22.14      0            +2.39        0         0      --         22
28    top ECO, sign-off           sign-off     +11.98      0            +2.39        0         0      2,610      22
29    lane, clean rebuild         sign-off     +16.72      0            +8.12        0         0      4,052      23
29    top, release 1.1 rebuilt    ECO rnd. 1   +22.14      0            +3.40        0         0      --         23
29    top ECO, held route         ECO rnd. 0   +22.14      0            +1.87        0         0      --         23
29    top ECO, sign-off           sign-off     +11.98      0            +1.87        0         0      2,610      23
30    lane, spares, RTL fold      sign-off     +14.87      0            +8.50        0         0      4,099      24
30    top, spares, ECO rounds     ECO rnd. 2   +7.78       0            +5.65        0         0      --         24
30    top, sign-off               sign-off     +4.89       0            +5.65        0         0      2,623      24
31    lane, clean release 2.0     sign-off     +14.87      0            +8.50        0         0      4,099      25
31    top, clean release 2.0      ECO rnd. 2   +7.78       0            +5.65        0         0      --         25
31    top, sign-off               sign-off     +4.89       0            +5.65        0         0      2,623      25
32    top, metal-only ECO         flat timing  +9.71       0            +5.63        --        0      --         26
33    lane, reset repairs         sign-off     +18.90      0            +7.58        0         0      4,139      27
33    top, on run 33's lane       ECO rnd. 2   +12.90      0            +4.27        0         0      --         27
34    lane, centred M5 straps     sign-off     +10.99      0            +8.32        0         0      4,141      27
34    top, on run 34's lane       sign-off     +12.85      0            +3.44        0         0      2,599      27
35    lane, as run 34             sign-off     +10.99      0            +8.32        0         0      4,141      27
35    top, leaf reach, trunk      sign-off     +12.85      0            -4.19        0         0      2,614      27
36    lane, as run 34             sign-off     +10.99      0            +8.32        0         0      4,141      27
36    top, shift hold in ECO      sign-off     +12.85      0            +5.87        0         0      2,617      27
37    top, SRAM lead 30 ps        ECO rnd. 1   -27.25      --           +4.77        --        --     --         27
38    both, bench: ties, AXI      mutants      --          --           --           --        --     --         28
====  ==========================  ===========  ==========  ===========  ===========  ========  =====  =========  ==========

Run 03 and 05 differ only in flow settings that do not touch the lane's timing
(a global connect after placement). The lane's worst path in both is a
transmit output against ``tx_clk`` at the pin, which is balanced only once the
clock tree exists; its worst ``core_clk`` path is -7.4 ps.
