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

*Routed top (`redwing_dpd`, run 19 of `runs/runs.rst`): eight lanes along the
south edge, the coefficient SRAM pairs low in the band and the capture SRAMs at
its ends, cells coloured by unit. The routed lane is in
`runs/dpd_lane_routed.png`.*

**Status: not signed off.** Both levels are routed to GDS and have had a full
`signoff run`. The lane's run gives SIGNOFF PASS (run 13). The top was rebuilt
from its floorplan with the routed lane's views, a forwarded clock arc in the
lane's timing view, and a timing ECO on the routed database (run 19, record
16). Its full run with `--record` ended SIGNOFF OPEN: setup misses by
2.8 ps at SS on one capture path, the transmit ports miss output hold by
9.1 ps at SS (the lane's view leaves the top no common clock path to remove),
and one net's slew is 322.5 ps against 320 ps, each under its row of
`signoff/pending`. The check of a buffer at every port cannot see into the
lanes, whose pins meet 536 of the top's ports; that row starts with 'tool:',
and `make port-buffers`, which links both netlists, stands in and passes. IR
drop passes (VDD 2.44%, VSS 2.18% against 2.5%) with the bumps in a
checkerboard. Flat timing of both netlists meets both transmit and receive
windows on every lane at SS and FF, and misses setup by 16.0 ps at SS;
`core_clk` insertion is 610.4 ps against 600 ps, and the block's skew and
`cfg_clk`'s offset miss as before. The RTL is frozen at commit `2f1148c`. The
lane's figures come from the flow of commit `b37ea61` and the top's from the
flow of commit `10d5e08` (later commits change the records, documents, own
scripts, the supply bumps and the pending list); every figure below names its
run in `runs/runs.rst`.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| core clock | 904.22 ps (1105.92 MHz) | lane: setup and hold met at SS, TT and FF in both modes (sign-off); top: setup -2.8 ps at SS (1 endpoint), transmit output hold -9.1 ps at SS (232 ports), hold met at TT and FF | 13, 19 |
| placed timing | WNS within 45 ps at SS | lane -30.0 ps, top -41.8 ps (transmit outputs against an ideal forwarded clock) | 05, 08 |
| setup / hold uncertainty | 30 / 8 ps | in every SDC | - |
| lane latency, buffer to pins | 16 cycles at most, equal on all lanes | 14 on every lane | bench |
| throughput | 1 sample per cycle per lane | `tx_samples_per_cycle` 1.0 | bench `workload` |
| bench | self-checking against the bit-exact model | 11 runs pass at both levels and on the lane's final netlist (gatesim) | 13 |
| coverage | 90% of lines and branches | lane 100% / 98.4%, top bench 99.6% / 98.7% | 13, 02 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 93.3% and 100% in control logic | 13 |
| lane size | about 28,000 cells, `NUM_TAPS` the only knob | 25,160 synthesized at `NUM_TAPS` 1, 28,246 placed after routing | 01, 13 |
| block size | about 240,000 placed cells | 228,614 at placement (8 x 26,706 + 14,966) | 05, 08 |
| SLVT share | 35% of cells at most | lane 9.1%, top 0.6% (routed) | 13, 19 |
| lane starting utilization | 58% | 57.9% | 13 |
| outline | about 3:1 | die 611.784 x 203.850 um (3.0:1), lane 67.176 x 98.550 um | 08 |
| channels between lanes | 12 um at most | 10.008 um | 08 |
| routing layers | lanes to M6, top to M7 | lane M2 to M6, top M2 to M7, both routed with no marker | 13, 19 |
| core_clk insertion | 600 ps at most | 610.4 ps at SS, 392.3 ps at FF over every sink of both levels (flat) | 19 |
| core_clk skew | 80 ps in a lane, 100 ps over the block | each lane 31.1 ps at SS; block 179.9 ps at SS and 158.3 ps at FF, as the top's registers are clocked up to 160 ps before the lanes' flops | 19 |
| rx_clk skew | 25 ps at the capture flops | 2.47 ps at SS, 2.40 ps at FF on every lane (flat) | 19 |
| static IR drop | 0.5% in a lane, 2.5% at the top | lane 0.43%; top with its lanes VDD 2.44%, VSS 2.18% (sign-off) | 13, 19 |
| transmit skew, receive margin | both windows met at SS and FF on all lanes | data minus clock -45.6 to +1.4 ps at SS and -23.0 to +5.9 ps at FF against -52 to +30 ps; receive margins 125.9 and 160.4 ps at SS (flat table, every lane) | 19 |
| scan | 18 chains, synchronizers only out of them | 18 chains, lane 1,457/1,456 flops, top 1,158/1,157; 18 non-scan flops per lane and 8 at the top, all synchronizers; shift simulation passes through all 18 chains of the final netlists | 13, 19 |
| reset | no control output unknown after reset | 0 of 14 lane outputs and 0 of 41 top outputs unknown on the final netlists | 13, 19 |

Open items are listed in `signoff/pending`, one row each: the top's sign-off
misses above (the port buffer row marked 'tool:'), the project's own checks
that miss (flat timing and the `core_clk` tree), and two rows saying that the
locked planned cell counts (56,000 for the lane, 32,000 for the top) are twice
the specification's estimates of 28,000 and 16,000. Known weaknesses that no
check catches yet:

- The flow gives OpenSTA's clock gate, which passes no rising edge while its
  enable is tied high, no special case, so the flow leaves the transmit ports
  out of repair after the clock tree. The lane's timing view now gives the
  forwarded clock one combinational arc, written by a script from the two
  edge arcs that OpenSTA writes (record 16); the flat session declares the
  enable unknown, and in shift mode each gate's SE.
- The top's timing view of the lane counts the lane's own clock tree into
  every arc, so the top's derates act on about 280 ps that flat timing
  removes as common path; the transmit ports' output hold misses by 9.1 ps at
  SS on that view while flat timing meets the window.
- The ECO stage times the nets it creates on the wire load model, since only
  extracted nets have parasitics in its session (record 16).
- The top's clock stage names each SRAM clock branch net after its buffer;
  the shift stage renames them before routing, and the clock stage's own
  naming is not yet fixed.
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
| `make ci` | the test command: model tests, bench with coverage and mutants at both levels, the lane through global placement with its floorplan and constraint checks, the early sign-off of both levels, and the port buffer check on its bad input |
| `make place` | both levels through synthesis, floorplan, power grid and placement |
| `make lane-final`, `make top-final` | one level to GDS: scan stitching, clock tree, shift-mode hold, global and detailed routing, the ECO (slew at the lane; slew, setup and hold at the top), fill and GDS |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the project's own checks (floorplan and scan targets, SLVT share, lane utilization, four-state reset, scan shift, port buffers across the hierarchy, flat timing at SS and FF in both modes) |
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
