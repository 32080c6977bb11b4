Redwing-DPD
===========

Redwing-DPD is the transmit side of an 8T8R radio unit: eight lanes of digital
predistortion between the transmit front end and the converter tile, built on
ASAP7 at 1105.92 MHz. Each lane takes 16-bit I/Q samples on a forwarded receive
clock, applies a piecewise decomposed vector rotation model with
``NUM_TAPS`` memory taps, and sends the result on a forwarded transmit clock. A
sequencer at the top weights each antenna's coefficients by the lane's average
power and swaps all lanes on one sample. The lane partition ``dpd_lane`` is
hardened once and placed eight times in ``redwing_dpd``, beside ten SRAMs, the
sequencer, a capture unit and an AXI4-Lite register file.

![Routed top](runs/redwing_dpd_routed.png)

*Routed top (`redwing_dpd`, run 18 of `runs/runs.rst`): eight lanes along the
south edge, the coefficient SRAM pairs low in the band and the capture SRAMs at
its ends, cells coloured by unit. The routed lane is in
`runs/dpd_lane_routed.png`.*

**Status: not signed off.** Both levels are routed to GDS and have had a full
`signoff run`. The lane's run gives SIGNOFF PASS (run 13). The top, rebuilt
with the SRAMs low in the band and the capture SRAMs at its ends (record 14),
routed with no marker. Its full run (run 18, record 15), made again with
the pending list corrected and `--record`, ended SIGNOFF OPEN: what stays open
is `slack`, `electrical`, `macros` and `ir`, each in `signoff/pending` with its
figure. The top misses setup by
74.7 ps at SS on 8 capture paths and hold by 31.3 ps at FF on 201 capture SRAM
inputs, its transmit ports read -340 ps because the lane's timing view gives
the forwarded clock no path, and VSS drops 3.35% against 2.5%. Flat timing of
both netlists meets both transmit and receive windows on every lane at SS and
FF. The RTL is frozen at commit `2f1148c`. The lane's figures come from the
flow of commit `b37ea61` and the top's from the flow of commit `9f2bca1` (later
commits change the records, documents, own scripts, the supply bump generator
and the sign-off configuration); every figure below names its run in
`runs/runs.rst`.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| core clock | 904.22 ps (1105.92 MHz) | lane: setup and hold met at SS, TT and FF in both modes (sign-off); top: setup -74.7 ps at SS (8 endpoints), hold -31.3 ps at FF (201 endpoints) | 13, 18 |
| placed timing | WNS within 45 ps at SS | lane -30.0 ps, top -41.8 ps (transmit outputs against an ideal forwarded clock) | 05, 08 |
| setup / hold uncertainty | 30 / 8 ps | in every SDC | - |
| lane latency, buffer to pins | 16 cycles at most, equal on all lanes | 14 on every lane | bench |
| throughput | 1 sample per cycle per lane | `tx_samples_per_cycle` 1.0 | bench `workload` |
| bench | self-checking against the bit-exact model | 11 runs pass at both levels and on the lane's final netlist (gatesim) | 13 |
| coverage | 90% of lines and branches | lane 100% / 98.4%, top bench 99.6% / 98.7% | 13, 02 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 93.3% and 100% in control logic | 13 |
| lane size | about 28,000 cells, `NUM_TAPS` the only knob | 25,160 synthesized at `NUM_TAPS` 1, 28,246 placed after routing | 01, 13 |
| block size | about 240,000 placed cells | 228,614 at placement (8 x 26,706 + 14,966) | 05, 08 |
| SLVT share | 35% of cells at most | lane 9.1%, top 0.6% (routed) | 13, 18 |
| lane starting utilization | 58% | 57.9% | 13 |
| outline | about 3:1 | die 611.784 x 203.850 um (3.0:1), lane 67.176 x 98.550 um | 08 |
| channels between lanes | 12 um at most | 10.008 um | 08 |
| routing layers | lanes to M6, top to M7 | lane M2 to M6, top M2 to M7, both routed with no marker | 13, 18 |
| core_clk insertion | 600 ps at most | 591.4 ps at SS, 379.4 ps at FF over every sink of both levels (flat) | 18 |
| core_clk skew | 80 ps in a lane, 100 ps over the block | each lane 31.1 ps at SS; block 161.9 ps at SS and 146.7 ps at FF, as the capture registers at the band's ends are clocked last | 18 |
| rx_clk skew | 25 ps at the capture flops | 2.47 ps at SS, 2.40 ps at FF on every lane (flat) | 18 |
| static IR drop | 0.5% in a lane, 2.5% at the top | lane 0.43%; top with its lanes VDD 2.33%, VSS 3.35% (west end of lane 0) | 13, 18 |
| transmit skew, receive margin | both windows met at SS and FF on all lanes | data minus clock -45.6 to +1.4 ps at SS and -23.0 to +5.9 ps at FF against -52 to +30 ps; receive margins 125.9 and 160.4 ps at SS (flat table, every lane) | 18 |
| scan | 18 chains, synchronizers only out of them | 18 chains, lane 1,457/1,456 flops, top 1,158/1,157; 18 non-scan flops per lane and 8 at the top, all synchronizers; shift simulation passes through all 18 chains of the final netlists | 13, 18 |
| reset | no control output unknown after reset | 0 of 14 lane outputs and 0 of 41 top outputs unknown on the final netlists | 13, 18 |

Open items are listed in `signoff/pending`, one row each: the top's sign-off
misses above, the project's own checks that miss (flat timing and the block's
clock skew), and two rows saying that the locked planned cell counts (56,000
for the lane, 32,000 for the top) are twice the specification's estimates of
28,000 and 16,000. Known weaknesses that no check catches yet:

- The flow gives OpenSTA's clock gate, which passes no rising edge while its
  enable is tied high, no special case, so the flow leaves the transmit ports
  out of repair after the clock tree. The flat session declares that enable
  unknown and so times the forwarded clocks; the lane's timing view still
  models them as clock-to-output arcs (record 15).
- Flat timing in shift mode stops the clock at the 280 lane clock gates whose
  SE is held at 1 (OpenSTA), so that session leaves 8,704 lane registers
  unclocked; sign-off times shift mode itself.
- The capture SRAMs at the band's ends took the capture registers with them,
  which costs the block's clock skew and the capture paths' timing (record
  14). A clock branch of their own is the fix proposed (review item R19).
- The top's shift-mode hold stage now estimates clock wires as the clock stage
  does; the lane's, signed off before, still used the platform's figure.
- The forwarded clock leaves the lane through a BUFx2 while its data leave
  through BUFx6f, so the output buffers are not the same type as planned.
- Synthesis merges the lane's replicated segment-select registers into one copy
  per tap, which `keep` does not stop; the select stage has 509 ps to spare.

Using it
--------

The project needs the tools of its machine: OpenROAD-flow-scripts (`$FLOW_HOME`)
with the asap7 platform, OpenROAD, OpenSTA, Yosys, Icarus Verilog, Verilator,
KLayout and its Python (`$PYTHON_EXE`), and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants at both levels, the lane through global placement with its floorplan and constraint checks, and the early sign-off of both levels |
| `make place` | both levels through synthesis, floorplan, power grid and placement |
| `make lane-final`, `make top-final` | one level to GDS: scan stitching, clock tree, shift-mode hold, global and detailed routing, the slew ECO, fill and GDS |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks (floorplan and scan targets, SLVT share, lane utilization, four-state reset, scan shift, flat timing at SS and FF in both modes) |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/make_cases.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 scripts/bump_sources.py 611.784 203.85` | regenerates the supply bumps in `signoff/redwing_dpd.bumps.toml` |

Build results go to `build/`, which may be a link to a cache folder.

Documents
---------

- `doc/specification.rst`: the design, number formats, pipeline, floorplan, clocking and timing exceptions.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: what the SoC and its software must do.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/runs.rst`: the run table and the records of the runs that decided something.
