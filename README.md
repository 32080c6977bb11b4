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

*Routed top of release 2.2 (run 36 of `runs/runs.rst`): eight lanes along
the south edge, the coefficient SRAM pairs low in the band and the capture
SRAMs at its ends, cells coloured by unit, and the 20 spare groups as dark
squares, seven in the channels between lanes and 13 across the band. The
routed lane, with its 40 groups, is in `runs/dpd_lane_routed.png`.*

**Status: release 2.2 is built but not signed off. The lane gives SIGNOFF
PASS and the top SIGNOFF OPEN, whose one open item is the 'tool:' port
buffer row. The block's `core_clk` skew over every sink misses its 100 ps.**
Release 2.2 is a new base-layer layout of both levels (runs 33 to 36, record
27). Its RTL mends three faults at the core reset and in the buffer flags,
with release 2.1's latch fix folded in:

- The sequencer raises no latch load, latch event or ignored-trigger count on
  an edge that resets it, so an UPDATE that the core reset drops at k = -1 is
  neither latched nor counted in TRIG_IGNORED.
- UPDATE_DONE is raised when the swap leaves the sequencer, so a swap that
  the core reset stops inside its distribution raises none.
- A lane's buffer reads its fill as an offset from the centre, so a lane that
  runs empty reports UNDERFLOW alone, and each flag keeps its direction while
  the fill stays out of the band.

Each repair has a bench check that fails on release 2.0's RTL and passes now
(record 27). The lane's grid now centres its M5 straps, after run 33's lane
missed its drop limit at a rail end (0.544% against 0.5%).

- Run 36 is one `make -j2 signoff THREADS=11 SIGNOFF_LANE_JOBS=4
  SIGNOFF_FLAGS=--record` at commit `e906d75`, followed by `make handoff
  RUN=36`. Every lane stage and the top's stages up to detailed routing kept
  their content stamps from run 35, and the top ran again from its ECO.
- The lane gives SIGNOFF PASS in run 36: setup +11.0 ps, hold +8.3 ps, a
  drop of 0.34% (VDD), 16.98 mW, coverage 100% of lines and 98.4% of
  branches, mutants 96.7% (the one survivor is equivalent) and 100% in
  control logic.
- The top gives SIGNOFF OPEN in run 36. Every check passes but the 'tool:'
  port buffer row (536 ports, tried again on signoff 1.6d): setup +12.9 ps
  (func SS), hold +5.9 ps (FF, both modes), clock-pin slew 24.6 ps at TT
  against 60 ps, a drop of 2.48% (VDD) against 2.5%, 209.2 mW, DRC and LVS.
- Each ECO round now also reads every input's hold slack in shift mode on
  the extraction and buffers the ports that lack 5 ps. Run 35 had missed
  hold in shift at FF by 4.2 ps on 17 AXI write data inputs.
- Of the 397 own `RESULT` lines, one fails: the block's skew over every
  `core_clk` sink, 119.0 ps at SS against 100 ps (90.4 ps at FF passes),
  listed in `signoff/pending`. Over the registers alone it is 64.1 ps. The
  rest is the SRAM pins' designed 60 ps lead. A 30 ps lead (run 37, commit
  `37d6ef1`) gave 87.4 ps at SS, but left the capture SRAMs' unbuffered read
  paths 27.3 ps short of setup at SS, so the lead stays at 60 ps.
- The bench now judges the AXI4-Lite handshake rules at the ports in every
  run, holds each response's ready in the `memory` run, and plays samples
  on the ties of the envelope CORDIC's first sign decisions in the
  `rounding` run (run 38 at commit `ce77535`, record 28). Two one-line
  faults that passed CI at commit `1430335`, one in each unit, now fail the
  bench. The RTL is unchanged, so run 36's layouts and figures stand. The
  netlists have not yet been simulated with these checks.
- The elastic buffer's crossing into the read side is listed in the lane's
  sign-off with its true reason, that the read is not gated by the
  synchronized pointer, and is not verified.

Earlier releases are rebuilt from their commits: check the commit out in a
clean clone, link `build/` to an empty folder and run `make -j2 signoff
THREADS=7`, then `make handoff`. Release 2.1 is commit `3342572` (run 32,
record 26), whose `make signoff` builds release 2.0 and wires in the
metal-only ECO of `metal1.mk` and `eco/` (its bench by `make eco-bench-frozen`
and `make eco-bench-patched`). Those files stay in the tree, and later
commits neither build nor test them. Release 2.0 is commit `048820f` (run 31,
record 25). Release 1.2 is commit `85b8d2d` (run 29,
record 23), which builds release 1.1's top and applies its functional ECO on
the way. Release 1.1 is commit `c4af62c` (run 27, record 21), and release
1.0 commit `3b65367` (run 24, record 19). The tags `v1.0` and `v1.1` named
in earlier records were local and are not published.

Targets and results
-------------------

Every figure is run 34's (release 2.2) unless its row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 904.22 ps (1105.92 MHz) | setup and hold met at SS, TT and FF in both modes in both sign-offs: lane +11.0 ps setup and +8.3 ps hold, top +12.9 ps setup (func SS) and +5.9 ps hold (FF); flat over both netlists setup +11.0 ps and hold +5.87 ps | 36 |
| placed timing | WNS within 45 ps at SS | lane -29.5 ps, top -11.2 ps (the placement stage's last repair figure, before detailed placement; transmit outputs against an ideal forwarded clock) | 34 |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's `sdc` check holds them | 34 |
| lane latency, buffer to pins | 16 cycles at most, equal on all lanes | 14 on every lane (the bench's latency, which its runs check on every lane) | 34 |
| throughput | 1 sample per cycle per lane | `tx_samples_per_cycle` 1.0 (bench `workload`) | 34 |
| bench | self-checking against the bit-exact model | 11 runs in the lane and 12 at the top pass on the RTL and on both synthesized and final netlists (gatesim), with the checks of record 27 (run 34); with the AXI handshake rules and the envelope ties of record 28 they pass on the RTL at both levels, not yet run on the netlists (run 38) | 34, 38 |
| coverage | 90% of lines and branches | lane 100% / 98.4%, top bench 99.6% / 98.9% (the same in both runs) | 34, 38 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 96.7% (29 of 30, the survivor equivalent) and 100% in control logic, top 93.3% and 85.0% in control logic (the same in both runs) | 34, 38 |
| lane size | about 28,000 cells, `NUM_TAPS` the only knob | 25,333 synthesized at `NUM_TAPS` 1; after routing 28,476 logic cells and 440 spares, 28,916 placed | 34 |
| block size | about 240,000 placed cells | after routing 8 x 28,476 + 15,838 = 243,646 logic cells and 8 x 440 + 220 = 3,740 spares, 247,386 in all (the spare check's count; taps, fill and SRAMs left out) | 34 |
| spare cells | 1% to 2% of each level's logic cells, every logic cell near a complete group | lane 40 groups, 440 cells, 1.55%, farthest logic cell 9.4 um from a group (aim 10 um); top 20 groups, 220 cells, 1.39%, farthest 60.4 um (aim 65 um); every input tied, every output open, every group on its grid point | 34 |
| SLVT share | 35% of cells at most | lane 10.4%, top 1.0% (routed) | 34 |
| lane starting utilization | 58% | 57.9% | 34 |
| outline | about 3:1 | die 611.784 x 203.850 um (3.0:1), lane 67.176 x 98.550 um | 34 |
| channels between lanes | 12 um at most | 10.008 um (lane outlines read from the final database; the floorplan is unchanged since) | 31 |
| routing layers | lanes to M6, top to M7 | lane M2 to M6, top M2 to M7, both routed with no marker of sign-off's routing and DRC checks | 34 |
| core_clk insertion | 600 ps at most | 566.1 ps at SS over every register of both levels (flat) | 36 |
| core_clk skew | 80 ps in a lane, 100 ps over the block | **missed over the block**: 119.0 ps at SS over every `core_clk` sink, the ten SRAM clock pins included (90.4 ps at FF), listed in `signoff/pending`; over the registers alone 64.1 ps at SS and 68.1 ps at FF, 52.4 ps at most in a lane (flat) | 36 |
| rx_clk skew | 25 ps at the capture flops | 3.02 ps at SS, 2.32 ps at FF on every lane (flat) | 34 |
| static IR drop | 0.5% in a lane, 2.5% at the top | lane VDD 0.34%, VSS 0.33%; top with its lanes VDD 2.48%, VSS 2.22% (sign-off; an estimate, since the SRAMs' currents rest on their typical-only model) | 34 |
| transmit skew, receive margin | both windows met at SS and FF on all lanes | data minus clock -35.9 to +8.7 ps at SS and -19.0 to +8.5 ps at FF flat, -43.1 to +17.2 ps and -23.9 to +15.7 ps on the lane's view, against -52 to +30 ps; receive margins 162.1 and 130.1 ps at SS (every lane, `doc/integration.rst`) | 34 |
| scan | 18 chains, synchronizers and spares only out of them | 18 chains, lane 1,457/1,456 flops, top 1,159/1,159; out of them 18 synchronizers and 40 spare flops per lane, 8 and 20 at the top; shift simulation passes through all 18 chains of the final netlists | 34 |
| reset | no control output unknown after reset | 0 of 14 lane outputs and 0 of 41 top outputs unknown on the final netlists | 34 |

Open items are listed in `signoff/pending`: the top's port buffer item,
marked 'tool:', and the block's skew over every `core_clk` sink, a miss of
the project's own clock figures. Known weaknesses, and what no check catches
yet:

- The ECO check counts the lanes' pin spread beyond 15 ps at FF as well, while
  the trunk trim balances at SS alone. In run 36 the pins spread 8.2 ps at SS
  and 20.5 ps at FF after the last round, which left the ECO's miss at 5.5.
- The clock branches are balanced between SS and FF. In run 31 the block's
  skew over every register was 81.7 ps at SS (66.1 ps in run 29). The lanes'
  `core_clk` pins see the clock from 278.7 ps (lane 0) to 310.5 ps (lane 5)
  at SS, because the trunk's east branch runs for 82 um beside an unbuffered
  read net of the east capture SRAM, whose coupling adds 27 ps to it, and the
  wire to lane 1 is on M2 (record 25). Since run 35 each ECO round trims the
  trunk on the extraction. The SRAM pins lead by up to 78 ps at SS against
  their designed 60 ps (run 36), since their trim aims between SS and FF; the
  specification holds them to their aim within 30 ps.
- The clock tree and global route stages balance the top to the lane's
  latency over all its registers, receive flops included, which is about
  16 ps short of its `core_clk` registers; the ECO trim makes up the
  difference on the extraction (record 19).
- None of the 256 read nets of the two capture SRAMs has a buffer: each runs
  over 100 um, up to 371 um, from the SRAM at the core's end to the capture
  unit's read multiplexer in the middle of the band. The SRAM's view gives
  its pins a slew that grows with load alone, so `repair_design` finds no
  miss, and only the routed extraction shows the delay. The top's ECO stage
  needs a second round for two of them, and the top's worst setup path
  (+4.9 ps at FF in run 31) was one of these nets (record 25). They are what
  holds the SRAM lead at 60 ps: with 30 ps (run 37) one of them gave its NAND
  608.6 ps of delay and missed setup by 27.3 ps at SS (record 27).
- The flow gives OpenSTA's clock gate, which passes no rising edge while its
  enable is tied high, no special case, so the flow leaves the transmit ports
  out of repair after the clock tree. The lane's view gives the forwarded
  clock one combinational arc (record 16), the lane's clock and ECO stages
  centre the data on its window (record 17), and sign-off, the flat window
  table and the view's window table judge it.
- The lane's view holds the lane's own clock tree in every transmit arc, so
  the top's derates take about 26 ps off each side of the transmit window.
- The transmit launch flops hang on several leaves of the lane's tree, and
  only the forwarded clock's gate is moved to them; their spread is measured
  after every run, not held (design review, R22).
- The bench checks a CAPTURE stopped at k = 0 to 3 (memories unchanged, no
  CAPTURE_DONE) and a `CMD.BUF_RESTART` at each k of the interface table. It
  cannot tell whether a CAPTURE stopped before its first write was taken,
  except by its OKAY answer. Near a core reset it cannot see whether a lane
  took a swap, since the lanes reset before the new set reaches their
  outputs, so it judges UPDATE_DONE there by the specification's timing.
- The elastic buffer's read takes an entry on every `core_clk` edge without
  looking at the synchronized write pointer. The entry is stable only because
  the read starts at the centre and `rx_clk` is locked in frequency, so
  sign-off lists the crossing on its reason and does not verify it. Past the
  flags' band an entry can be sampled while it changes, which BUF_ERROR
  reports (specification, Elastic buffer).
- A lane that reaches ready 18 to 24 cycles before the common start begins
  with a fill of 24 to 30 and reports UNDERFLOW, although it has overrun. The
  front end's rule of one start cycle for all lanes keeps this out of
  operation (design review R37).
- The metal-only ECO procedure (specification) has run at the top once, as
  release 2.1 (record 26), after a trial on the lane (record 25). No spare
  flop has been clocked yet.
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
| `make lane-final`, `make top-final` | one level to GDS: scan stitching, clock tree, shift-mode hold, global routing with the top's clock trim, detailed routing, the ECO rounds (at the top a clock trim on the extraction and buffers on inputs short of hold in shift, then repair, extraction and checks at SS and FF in both modes, at most two rounds), fill and GDS |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on the lane and the top, and the project's own checks on both final databases (floorplan and scan targets, SLVT share, lane utilization, four-state reset, scan shift, port buffers across the hierarchy, flat timing with the clock figures and the window table at SS and FF in both modes, the window table on the lane's timing view, the spare check) and the spare lists; `SIGNOFF_FLAGS=--record` writes the sign-off figures to `runs/signoff.csv`, and the lane's sign-off takes `SIGNOFF_LANE_JOBS` cores (4) beside the top's flow; the top's sign-off starts once its GDS is written |
| `make spares` | the spare check on both final databases: spares by cell type and their share of the logic cells, the spares that the ECO's wiring file names as used (counted apart, wired as the file says), the distance from any logic cell to the nearest complete group and to the nearest free cell of each kind (the aim judged only where no spare is used), ties, open outputs, flops off trees and chains, and every group on its grid point and held there |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` from the final databases: database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, func and shift SDC, each mode's timing exceptions with their reasons, the spare list with used cells marked, the ECO's wiring file and its rerouted nets and layers, and a manifest (`RUN=NN` names the run in it, and the top's names the ECO); `make spare-lists` (part of `make signoff`) writes the lists first |
| `make functional-eco-*` | the functional ECO library of `functional_eco.mk` (cone comparison, patch, held route and splice, checks, rerouted nets), last run as release 1.2's ECO; it takes `ECO_LEVEL` and the base database and is part of neither `make signoff` nor `make ci` |
| `make metal-eco` | a metal-only ECO on the spares of a final database (`metal_eco.mk`): the wiring file's edits by `flow/functional_eco/spare_wire.tcl`, the held route, the final views and GDS, and the rerouted nets by name; it takes `METAL_ECO`, `METAL_ECO_WIRING` and `METAL_ECO_BASE_DB`, and `make metal-eco-case` (in CI) runs the edit on its two bad inputs |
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
