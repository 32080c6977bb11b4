Top: SRAMs low in the band
==========================

Run 14 (record 13) stacked each coefficient SRAM pair at the middle of the
band. The pairs filled the band's height, the placement fence took its floor
from their tops, and the top's 15,000 cells sat in a strip about 6 um tall
along the north edge. Three faults followed from that strip:

- The tree builder's clusters ran along it. One ``cfg_clk`` leaf reached flops
  from x = 11 um to 188 um, and ``cfg_clk`` had 150 ps of skew at SS. Sink
  clustering at 12 sinks and 20 um with balanced levels (a trial tree, not a
  numbered run) left it at 146 ps.
- Hold repair stacked up to 17 buffers on core to ``cfg_clk`` paths, and global
  routing ended at -322 ps.
- Detailed routing stalled at 168 markers on M4, where the strip's wires and
  the hold buffers crowd one layer.

We moved the SRAMs and judged each step at global route.

=====  ====================================================  ==========  ==========  =========  ===============
run    floorplan and clocks                                  WNS (ps)    TNS (ps)    hold (ps)  hold buffers
=====  ====================================================  ==========  ==========  =========  ===============
14     pairs stacked, capture SRAMs at the middle            -322.17     -24,278     -66.67     824 + 745 + 42
15     pairs side by side and low, capture at the middle     -232.10     -2,823      +1.11      1,410 + 217 + --
16     capture SRAMs at the band's ends, SRAM branches       0.00        0           +10.65     1,746 + 1,669 + 15
17     port buffers at their pins, repeaters, shift wires    0.00        0           +9.63      1,197 + 54 + 120
18     SRAM origins on the M4 grid, branches end strong      0.00        0           +9.84      927 + 60 + 282
=====  ====================================================  ==========  ==========  =========  ===============

Figures are at global route after repair, at SS for setup and at the worst of
SS and FF for hold. Hold buffers are those of the clock stage, the shift-mode
stage and global route. Global routing had no overflow in any of them.

Run 15. The pairs now stand side by side, 8 um above the lanes so that the
lanes' north pins keep a channel, and the fence's floor is the top of the
coefficient SRAMs. The placed register paths met timing with ideal clocks
(+23.8 ps core, +31.2 ps ``cfg_clk``). At global route the worst path went
from ``u_capture.select[4]`` through an ``AO22x1`` driving 29 fF (469 ps
slew). Its two cells stood 65 um apart on either side of the capture SRAMs,
and global routing took the net down under the SRAMs' south edge, along
the lanes' channel and up again, at 2.5 times its length. The capture SRAMs
fill 84 um of the band's 101, so at the middle they split the logic in two,
and only M6 crosses over them.

Run 16. The capture SRAMs stand at the band's two ends, 10 um in from the
core's edges, with their pins facing the middle, and the logic is one block.
The SRAM clock pins had joined register tree leaves by an estimate of their
wire, and arrived 30 to 140 ps after the registers (``u_coef_ram6`` at
660.7 ps against an aim of 518 ps). Each SRAM now gets a branch of its own
from the lane trunk's last level or the register tree's root, driven by a
clock buffer beside that net's driver. At the fast corner a branch that was a
single long wire clocked its capture SRAM 68 ps after the registers, as the
wire does not speed up with the cells, so run 17 gives branches a repeater
every 40 um.

Run 17. The buffers of the AXI, reset, frame strobe and scan ports stand at
their pins. Placed freely, the port buffer of lane 1's scan output drove 365 um
to the east edge (848 ps of slew), and repair leaves a port's own net alone.
The shift-mode stage had estimated clock wires at the platform's 51 ohm/um,
not the clock stage's M5 figure, and put 1,669 hold buffers on shift paths
that its own trees did not need; with the same estimate it put 54.

Run 17's detailed routing stopped after its first tenth with DRT-0255 (no
path for a net beside ``u_coef_ram2``). An SRAM's pins stand on a 48 nm grid
from its origin, as the M4 tracks do from the die's, and the origins were 36 nm
off that grid, so no M4 track crossed any pin (DRT-0419 on every pin). The
stalled routing of run 14 had its markers at the same pins. The SRAM origins
now snap to the grid.

Run 18. An SRAM clock pin loads 25 fF. In run 17 the delay buffer that drove
it was legalized away from the pin and gave 196 ps of slew, which also made
each delay step about 60 ps instead of 25. Each branch now has a clock buffer
every 40 um, the last beside the pin, with the delay buffers ahead of it. The
coefficient SRAMs arrive at 445 to 456 ps against their aim of 458 ps, the
capture SRAMs, at the end of four clock buffers and no delay, at 477 to 480 ps.
Six pins of one net end global routing at 370 ps of slew against 320 ps.

Open after run 18, some of it raised by a review of this change:

- The top's own registers span 427 to 589 ps at SS at the clock stage
  (162 ps), against the specification's 100 ps over every ``core_clk`` sink.
  The capture unit's registers followed the capture SRAMs to the band's ends,
  and the register tree reaches them last. A branch of their own from the lane
  trunk, as the SRAMs have, is the fix proposed. It will take time from the
  lane-to-capture paths, which the late clock now helps.
- A 60 ps SRAM lead leaves 28 ps of the 100 ps for the top's registers, which
  the budget table does not provide for.
- ``cfg_clk`` registers span 437 to 518 ps (81 ps), so the AXI output registers
  are not all within sign-off's 30 ps of the clock's mean.
- The SRAM inputs' 50 ps hold time still costs most of the 927 hold buffers
  of the clock stage.
