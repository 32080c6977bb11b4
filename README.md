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

![Routed top](runs/redwing_dpd_eco1_routed.png)

*Routed top of release 1.2 (`redwing_dpd` with its functional ECO, run 28 of
`runs/runs.rst`; run 29 changed 115 nets' wires, too few to show at this
scale): eight lanes along the south edge, the coefficient SRAM pairs low in
the band and the capture SRAMs at its ends, cells coloured by unit. The
routed lane is in `runs/dpd_lane_routed.png`, and release 1.1's top in
`runs/redwing_dpd_routed.png`.*

**Status: release 1.2, the lane signed off, the ECO top open on the 'tool:'
row alone, every own check passing.** Release 1.2 is release 1.1's top with
a functional ECO (record 22): a CMD write that the core reset drops is now
answered SLVERR, where release 1.1 answered OKAY. Its touched nets are
routed with every other net held (record 23). It is run 29: one `make -j2
signoff THREADS=7 SIGNOFF_FLAGS=--record` at commit `85b8d2d` in a build
folder started empty, which built the lane and release 1.1 from nothing,
applied the ECO, and signed off the lane and the ECO top with every own
check (record 23), and `make handoff THREADS=8 RUN=29` delivered both
levels' views with a manifest naming `85b8d2d` and run 29. The commits after
`85b8d2d` change documents, records and `runs/signoff.csv` only.
The figures below come from run 29 unless their row names another run.

- The lane gives SIGNOFF PASS.
- The ECO top gives SIGNOFF OPEN: every check passes but one item.
  - The check of a buffer at every port cannot see into the lanes, whose pins
    meet 536 of the top's ports. Its row in `signoff/pending` starts with
    'tool:', and `make port-buffers`, which links both netlists and finds one
    buffer at each of the 686 switching ports, stands in and passes. Tried
    again on signoff 1.6d in run 29, it gave the same 536 ports.
  - Setup (+12.0 ps, a transmit output), hold (+1.9 ps, an AXI input in
    shift mode at FF; +3.4 ps in release 1.1), slew, DRC, LVS, IR drop and
    power pass at every mode and corner. `frozen` passes against release
    1.1's final database: ports, pins, pin order, outline, clock tree and
    placement unchanged but for the new flop and the seven swept gates. The
    ECO's own goals pass, with 122 nets rerouted against at most 150.
- Every own check passes on the ECO's database: flat timing in both modes at
  SS and FF, insertion, block skew, lane skew, receive skew, the `cfg_clk`
  offset and the SRAM pins against their aim at both corners, both windows on
  every lane (flat and on the view), scan shift through all 18 chains,
  four-state reset, port buffers, SLVT share, utilization and the floorplan
  and scan check on both final databases.

Release 1.1 (commit `c4af62c`, run 27, record 21) is the frozen top that the
ECO starts from. It gave SIGNOFF OPEN on the 'tool:' row alone, and `make
signoff-release-top` still signs it off. Release 1.0 (commit `3b65367`, run
24, record 19) had the same result with hold at +0.5 ps, but two own clock
figures missed at FF, since its clock branches were balanced at SS alone.
The tags `v1.0` and `v1.1` named in earlier records were local and are not
published, so each release is named by its commit.

The RTL of releases 1.0 and 1.1 is frozen at commit `2f1148c`; release 1.2
is that RTL with `eco/command_taken.patch`. Every figure below names its run
in `runs/runs.rst`.

Targets and results
-------------------

Every figure is run 29's (release 1.2, ECO top) unless its run column names
another; a figure in brackets names its own earlier run. The lane and every
placement figure are release 1.1's, which runs 28 and 29 built again
unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 904.22 ps (1105.92 MHz) | setup and hold met at SS, TT and FF in both modes at both levels in sign-off: lane +16.7 ps setup and +8.1 ps hold, top +12.0 ps setup (a transmit output on the lane's view) and +1.9 ps hold (shift mode, FF; +3.4 ps in release 1.1, run 27; +2.4 ps in run 28) | 29 |
| placed timing | WNS within 45 ps at SS | lane -29.5 ps, top -32.5 ps (the placement stage's last repair figure, before detailed placement; transmit outputs against an ideal forwarded clock) | 27 |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's `sdc` check holds them | 27 |
| lane latency, buffer to pins | 16 cycles at most, equal on all lanes | 14 on every lane (the bench's latency, which its runs check on every lane) | 27 |
| throughput | 1 sample per cycle per lane | `tx_samples_per_cycle` 1.0 (bench `workload`) | 27 |
| bench | self-checking against the bit-exact model | 11 runs in the lane and 12 at the top (with `command_reset`) pass on the RTL and on both synthesized and final netlists (gatesim); `command_reset` fails on release 1.1's RTL at k = -1 alone, as it must (`make eco-bench-frozen`) | 28 |
| coverage | 90% of lines and branches | lane 100% / 98.4%, top bench 99.6% / 98.9% | 28 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 100% (30 of 30) and 100% in control logic, top 93.3% and 85.0%; the five survivors at the top change no port, or only a cycle count that the interface specification leaves open (records 19, 21 and 22) | 28 |
| lane size | about 28,000 cells, `NUM_TAPS` the only knob | 25,160 synthesized at `NUM_TAPS` 1, 28,152 placed after routing | 27 |
| block size | about 240,000 placed cells | 227,955 at placement (8 x 26,682 + 14,499, run 27), 241,328 after routing and the ECO (8 x 28,152 + 16,112, sign-off's count); taps, fill and SRAMs left out | 28 |
| SLVT share | 35% of cells at most | lane 9.1%, top 0.9% (routed) | 28 |
| lane starting utilization | 58% | 57.9% | 27 |
| outline | about 3:1 | die 611.784 x 203.850 um (3.0:1), lane 67.176 x 98.550 um | 27 |
| channels between lanes | 12 um at most | 10.008 um (lane outlines read from the final database) | 27 |
| routing layers | lanes to M6, top to M7 | lane M2 to M6, top M2 to M7, both routed with no marker in sign-off's routing check | 29 |
| core_clk insertion | 600 ps at most | 577.2 ps at SS, 369.0 ps at FF over every register of both levels (flat; 576.9 ps at SS in run 27, 610.4 ps in run 19) | 29 |
| core_clk skew | 80 ps in a lane, 100 ps over the block | each lane 31.4 ps at SS and 18.1 ps at FF; over every register of both levels 66.1 ps at SS and 47.0 ps at FF (121.5 ps at SS in run 22); SRAM pins -21.2 to +1.0 ps from their aim at SS and +2.3 to +20.0 ps at FF, against 30 ps; `cfg_clk` mean +18.2 ps at SS and -10.4 ps at FF against 30 ps (-41.9 ps at FF in run 24) (flat) | 29 |
| rx_clk skew | 25 ps at the capture flops | 2.97 ps at SS, 2.69 ps at FF on every lane (flat) | 29 |
| static IR drop | 0.5% in a lane, 2.5% at the top | lane VDD 0.38%, VSS 0.40%; top with its lanes VDD 2.44%, VSS 2.18% (sign-off; an estimate, since the SRAMs' currents rest on their typical-only model) | 28 |
| transmit skew, receive margin | both windows met at SS and FF on all lanes | data minus clock -38.3 to +8.8 ps at SS and -20.3 to +8.6 ps at FF flat, -45.4 to +18.0 ps and -25.0 to +16.1 ps on the lane's view, against -52 to +30 ps; receive margins 158.4 and 134.3 ps at SS (every lane, `doc/integration.rst`); both tables are run 27's to the line | 28 |
| scan | 18 chains, synchronizers only out of them | 18 chains, lane 1,457/1,456 flops, top 1,158/1,158 (the ECO's flop on chain 1); 18 non-scan flops per lane and 8 at the top, all synchronizers; shift simulation passes through all 18 chains of the final netlists | 28 |
| reset | no control output unknown after reset | 0 of 14 lane outputs and 0 of 41 top outputs unknown on the final netlists | 28 |

Open items are listed in `signoff/pending`: the port buffer item of both
top sign-offs (release 1.1's and the ECO's), marked 'tool:'. Known
weaknesses, and what no check catches yet:

- The clock branches are balanced between SS and FF, so at SS the top's
  register tree arrives about 12 ps after the lanes' registers, `cfg_clk`
  18.6 ps, and the SRAM pins lead by up to 81 ps against their designed
  60 ps. Counted as plain sinks, the SRAM pins would put the skew at SS at
  126.2 ps (run 26); the specification holds them to their aim instead.
- The clock tree and global route stages balance the top to the lane's
  latency over all its registers, receive flops included, which is about
  16 ps short of its `core_clk` registers; the ECO trim makes up the
  difference on the extraction (record 19).
- The flow gives OpenSTA's clock gate, which passes no rising edge while its
  enable is tied high, no special case, so the flow leaves the transmit ports
  out of repair after the clock tree. The lane's view gives the forwarded
  clock one combinational arc (record 16), the lane's clock and ECO stages
  centre the data on its window (record 17), and sign-off, the flat window
  table and the view's window table judge it.
- The lane's view holds the lane's own clock tree in every transmit arc, so
  the top's derates take about 26 ps off each side of the transmit window.
  The centred data leave 6.6 ps of hold and 12.0 ps of setup on the view at
  SS (runs 24 and 27).
- The transmit launch flops hang on several leaves of the lane's tree, and
  only the forwarded clock's gate is moved to them; their spread is measured
  after every run, not held (design review, R22).
- An UPDATE that the core reset drops on the edge that would take it
  (k = -1) is answered SLVERR but still loads P_LATCHED, since the
  sequencer's trigger latch has no reset (`doc/interface.rst`, Registers).
  Release 1.1 answered such a command OKAY.
- The ECO's route holds every net it does not route as special wiring, so
  the detailed router cannot move it, and ends when a splice adds no corner
  spacing marker at a routed corner and names no held net. Two markers of the
  router's own checker stay between routed nets alone (an end-of-line
  keep-out and a minimum width on M3), which sign-off's routing and DRC
  checks do not report; a patch whose route does not settle within ten
  rounds stops the stage (record 23).
- The ECO level has no repair round of its own: the base flow's repair
  cannot legalise new cells on the filled final database (DPL-0036), so a
  patch that needs one must remove fillers first. Run 28's needed none.
- The bench cannot see a taken CAPTURE that the core reset stops before edge
  C+6, and no `CMD.BUF_RESTART` meets the core reset in it.
- The ECO rounds time the nets they create on the wire load model within a
  round, and the extraction after each round judges them.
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
| `make ci` | the test command: model tests, bench with coverage and mutants at both levels (the top's with the `command_reset` run), the lane through global placement with its floorplan and constraint checks and then through its spare stage, the early sign-off of both levels, and the port buffer check, the shift-mode receive proof, the hand-off's exception notes and the spare check on their bad inputs |
| `make place` | both levels through synthesis, floorplan, power grid, global placement, spare cells and detailed placement |
| `make lane-final`, `make top-final` | one level to GDS: scan stitching, clock tree, shift-mode hold, global routing with the top's clock trim, detailed routing, the ECO rounds (at the top a clock trim on the extraction, then repair, extraction and checks at SS and FF in both modes, at most two rounds), fill and GDS |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, and the project's own checks on both final databases (floorplan and scan targets, SLVT share, lane utilization, four-state reset, scan shift, port buffers across the hierarchy, flat timing with the clock figures and the window table at SS and FF in both modes, the window table on the lane's timing view, the spare check) and the spare lists; `SIGNOFF_FLAGS=--record` writes the sign-off figures to `runs/signoff.csv`, and the lane's sign-off takes `SIGNOFF_LANE_JOBS` cores (4) beside the top's flow |
| `make spares` | the spare check on both final databases: spares by cell type and their share of the logic cells, the distance from any logic cell to the nearest complete group, ties, open outputs, flops off trees and chains, and every group on its grid point and held there |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` from the final databases: database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, func and shift SDC, each mode's timing exceptions with their reasons, the spare list, and a manifest (`RUN=NN` names the run in it); `make spare-lists` (part of `make signoff`) writes the lists first |
| `make functional-eco-*` | the functional ECO library of `functional_eco.mk` (cone comparison, patch, held route and splice, checks, rerouted nets), last run as release 1.2's ECO; it takes `ECO_LEVEL` and the base database and is part of neither `make signoff` nor `make ci` |
| `make pictures` | the layout pictures in `runs/`, with the spare groups marked |
| `python3 model/make_cases.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 scripts/bump_sources.py 611.784 203.85` | regenerates the supply bumps in `signoff/redwing_dpd.bumps.toml` |

Build results go to `build/`, which may be a link to a cache folder.

Documents
---------

- `doc/specification.rst`: the design, number formats, pipeline, floorplan, clocking, spare cells, timing exceptions and the metal-only ECO procedure.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: what the SoC and its software must do.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/runs.rst`: the run table and the records of the runs that decided something.
