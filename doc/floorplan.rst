Floorplan and clocking
======================

The engine is a rectangle of 414 x 166 um (planned about 518 x 186 um). The eight slices stand in one
row along the north edge in index order, slice 0 at the west end. A band of
90 um along the south edge holds the nine SRAMs and the top's own logic. The
trapezoid stream enters at the west edge and the coverage stream leaves at the
east edge, both in the lower half, so data crosses the band from west to east
while the broadcast rises north into the slices. The clock enters at the
south-west corner, where the die's clock spine ends, beside the configuration
pins on the south edge.

.. note::

   Figures in the sections after "Measured at placement" are the planned
   figures, derived from the estimates in the requirements and the first
   outline. The measured figures replace them as runs come in. Figures on SRAM paths rest
   on the SRAMs' typical-only Liberty and stay estimates even then.

Measured at placement
---------------------

The first synthesis came in far from the estimates: the slice at 9,537 cells
(1,272 um2) and the top's own logic at 42,134 cells (see the sizing record in
runs/). The outlines were re-derived from those figures, by the same steps as
the planned derivation below. The planned sizes are corrected to 10,000 cells
for the slice and 52,000 for the top's own logic (50,796 after the second
review's register list), and the outlines are held to at most 2,960 um2 for
the slice die (58% of the routed slice at the core height of 65.34 um) and
71,000 um2 for the top die (eight slices, channels of at most 12 um and the
90 um band). The outlines below come to 2,887 and 68,630 um2.

======================= ======================================= =====================
item                    arithmetic                              figure
======================= ======================================= =====================
slice routed estimate   1,287 + 1,536 x 0.073 = 1,399 um2,      about 1,640 um2
                        x 1.15 growth, + 30 um2 of taps
slice core at 58%       1,640 / 0.58                            2,830 um2
slice core, 1:1.5       43.42 x 65.34 um                        2,837 um2
slice die               core + 1.08 um a side                   45.58 x 67.50 um
top width               8 x 45.58 + 7 x 10 + 2 x 1.08           436.8 um
top height              67.50 + 5.7 + 90 + 2 x 1.08             165.7 um
top aspect              436.8 / 165.7                           2.64:1
slice channels          macro origins on a 0.576 um grid        9.72 and 10.30 um
======================= ======================================= =====================

The top falls short of 3:1 because the band is held at 90 um by the 84 um
trapezoid SRAMs while the slice shrank to 1:1.5. Channels of 12 um would only
reach 2.72:1.

The first routed slice on this outline held 1,538 um2 of cells, taps and
clock tree, 54.2% of its core, against the 58% target. Its growth from
placement to routing was smaller than the 15% assumed. The core was narrowed
once more from that measured area, keeping its height:

======================= ======================================= =====================
item                    arithmetic                              figure
======================= ======================================= =====================
slice core at 58%       1,538 / 0.58                            2,651 um2
slice core              40.608 (752 sites) x 65.34 um           2,653 um2
slice die               core + 1.08 um a side                   42.77 x 67.50 um (1:1.6)
top width               8 x 42.77 + 7 x 10 + 2 x 1.08           414.3 um
top aspect              414.3 / 165.7                           2.50:1
======================= ======================================= =====================

The routed slice on the narrow core holds 1,579 um2 of cells, taps and clock
tree, 59.5% of the core (slice utilization check), and the top moves 0.14
further from 3:1. We keep the slice's utilization target over
the top's aspect, which the requirements give only as "about 3:1". These
figures come from the runs listed in runs/.

Slice outline
-------------

We size the slice core from its routed area, not its synthesized area,
because the 58% target is held on the routed slice (cells, buffers, clock
tree and taps over the core, fill excluded).

===================================== ===================================== ==============
step                                  arithmetic                            area
===================================== ===================================== ==============
synthesized, about 22,000 cells       estimate                              2,400 um2
scan swap, about 1,640 flops          1,640 x 0.07 um2                      +115 um2
before routing                        2,400 + 115                           2,515 um2
growth to routing, 8 to 24%           2,515 x 1.08 to 2,515 x 1.24          2,720 to 3,120 um2
routed, middle of the range           2,515 x 1.16                          about 2,900 um2
core at 58%                           2,900 / 0.58                          about 5,000 um2
first outline                         56 x 90 um                            5,040 um2
===================================== ===================================== ==============

The scan swap is the difference between SDFHx1 (1.35 x 0.27 um) and
DFFHQNx1 (1.08 x 0.27 um), 0.073 um2 a flop. Over the whole growth range the
first outline reads 54 to 62%, so it is re-derived once the first routed slice
gives its real growth.

The aspect ratio is chosen between 1:2 and 1:1.5 (width to height). A wider
slice brings the top nearer to 3:1, as the top's outline below shows with
10 um channels:

=============== ========= ========== ==========
slice           top width top height top aspect
=============== ========= ========== ==========
50 x 100 (1:2)  470 um    196 um     2.4:1
56 x 90 (1:1.6) 518 um    186 um     2.8:1
58 x 87 (1:1.5) 534 um    183 um     2.9:1
=============== ========= ========== ==========

The first outline takes 56 x 90 um. Widening to 58 x 87 um is the next step
toward 3:1 when the outline is re-derived.

Slice pins
~~~~~~~~~~

The broadcast and the rows come from the band below, so every pin except the
seam pins is on the south edge.

=========================================================== ===== ============= ======
pins                                                        count edge          layer
=========================================================== ===== ============= ======
``bc_`` inputs                                              271   south         M5, M3
row_out                                                     40    south         M5, M3
slice_index, rst_core_n, scan_en, scan_in, scan_out         7     south         M5, M3
clk_core                                                    1     south, middle M5
west_in, west_out                                           10    west          M4, M6
east_in, east_out                                           10    east          M4, M6
supply                                                            straps        M6
=========================================================== ===== ============= ======

The 318 south signal pins over 56 um come to one pin every 0.18 um, or one
every 0.35 um on each of M5 and M3. That is every seventh M5 track (0.048 um
pitch) and every tenth M3 track (0.036 um pitch), which leaves room for pin
access.

Each seam pin of one side sits at the height of its partner on the other side:
bit ``b`` of west_in at the height of bit ``b`` of east_out, and bit ``b`` of
west_out at the height of bit ``b`` of east_in. Since every slice is the same
block, each seam wire then crosses its channel straight on one layer, about
10 um long.

Top outline
-----------

============ ======================= =======
dimension    arithmetic              figure
============ ======================= =======
width        8 x 56 + 7 x 10         518 um
height       90 + 90 + 6             186 um
aspect       518 / 186               2.8:1
============ ======================= =======

The height is the slice, the SRAM band and a 6 um gap between them, in which
the broadcast buses turn up into the slices' south pins. Over a slice the top
has only M7 left, so the buses to and from the slices run in the band and in
this gap.

The channels between slices may be 6 to 12 um wide, at most 12 um. They carry
only the seam wires and the power mesh. The first outline takes 10 um. The
range moves the width from 490 to 532 um, or the aspect from 2.6:1 to 2.9:1.

The core is about 96,350 um2, of which the slices take 40,320 um2 and the
SRAMs 9,130 um2. The top's own 14,000 cells come to about 1,500 um2 at the
slice's 0.11 um2 a cell, about 4% of the band outside the SRAMs. The band is
sized by the SRAM height and the slice row, not by its logic, so the units are
placed in groups by their pins and the placement density is set for those
groups rather than for the band's average.

South band
----------

The SRAMs stand upright (R0 or MY). Their signal pins are on M4 along one
side edge and their supply comes as horizontal M4 stripes across the macro,
so a rotated SRAM would leave both without access.

========== =============== ============ ======
SRAM       size            count        width
========== =============== ============ ======
256x128    16.72 x 84 um   4, upright   66.9 um
256x64     16.72 x 42 um   5, two high  50.2 um
========== =============== ============ ======

The band is at least 90 um high, which is the 84 um of an upright 256x128 plus
a keep-out above and below. Two 256x64 stand in the height of one 256x128, so
the five output SRAMs take three columns (50.2 um) instead of five (83.6 um).

Units are placed from the data flow:

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - unit
     - place
     - because
   * - ``trap_`` input registers
     - free logic column at the west edge
     - ``trap_`` pins on the west edge, and the SRAMs block M1 to M4 over their
       area
   * - trapezoid SRAMs and the feeder (loader, scanner, edge generator,
       pairing)
     - west part of the band
     - beside the ``trap_`` pins
   * - sequencer, configuration block, reset synchronizers
     - south-west
     - beside the clock pin and the ``cfg_`` pins
   * - repeater bank
     - middle of the band's north side
     - the same distance to all eight slices
   * - output row registers, output SRAMs and output logic
     - east part of the band
     - beside the ``cov_`` pins
   * - ``cov_`` port registers
     - free logic column at the east edge
     - ``cov_`` pins on the east edge

The four trapezoid SRAMs stand as two mirrored pairs, MY on the west and R0 on
the east of a logic column, so that both face the column with their pin edge.

The longest flop-to-flop hop in the top is row_out of slice 0 to the output
row registers at the east, about 450 um, in one cycle with repeaters.

Routing and power
-----------------

===== =============== ==============================================================
level signal layers   supply
===== =============== ==============================================================
slice M1 to M6        M1 rails, M6 straps, which are also its supply pins
top   M1 to M7        M8 and M9 mesh, via stacks down to the slices' M6 straps, and
                      M5 straps over the SRAMs onto their M4 stripes
===== =============== ==============================================================

Over an SRAM the top routes on M5 to M7, and over a slice on M7 only.

The static IR drop is held to 3% of the supply on each rail in total. A slice
cell sees the top's drop from the top's supply pins to the slice's M6 pins,
and then the slice's own drop from those pins to the cell. The two drops add,
so the 3% is split between the levels:

======= ======== ================
level   share    at 0.7 V typical
======= ======== ================
top     2.0%     14 mV
slice   1.0%     7 mV
total   3.0%     21 mV
======= ======== ================

For the IR analysis the SRAMs are counted at 1.8 mW per 256x128 and 1.2 mW per
256x64, so 4 x 1.8 + 5 x 1.2 = 13.2 mW, or about 19 mA at 0.7 V (2.6 mA and
1.7 mA a macro).

Clock
-----

A trunk runs from the corner pin along the band's north side to the middle of
the engine (about 259 um). From there a balanced tree reaches the eight slice
clock pins, which sit in the middle of each slice's south edge at
``x = 28 + 66 i`` um. The tree branches at 127 and 391 um, then at 61, 193,
325 and 457 um, and ends at the eight pins, so every pin lies
132 + 66 + 33 = 231 um of wire from the root.

The top's flops hang on taps at the trunk's far end, the same root. A top
register near the corner therefore gets its clock back from the middle like
the slices, and every sink sees the trunk and a branch of about 230 to 260 um.
This keeps the tree balanced at FF as well as at SS. From SS to FF the cell
delays scale by about 0.54 while the wire delay hardly changes, so two sinks
balanced at SS whose cell delays differ by ``dc`` differ at FF by
``0.46 dc``. An 80 ps skew at FF allows ``dc`` of at most 80 / 0.46 = 174 ps
between any two sinks. A top flop tapped near the corner, with buffers in
place of the wire that the slices see, is exactly the case that reaches 43 to
113 ps at FF.

========================================================= ======= ============ ======
item                                                      SS      SS with 5%   limit
                                                                  late derate
========================================================= ======= ============ ======
corner pin to slice clock pins and top flops              360 ps  378 ps
slice clock pin to slice flops                            190 ps  199.5 ps
corner pin to any flop                                    550 ps  578 ps       600 ps
flat skew, at SS and at FF                                80 ps                100 ps
``trap_`` and ``cov_`` registers from their mean arrival  25 ps
========================================================= ======= ============ ======

The port budgets count from the mean clock arrival at the port registers, and
sign-off holds those registers to 30 ps or 5% of the period (47 ps) of their
mean on ASAP7. We hold 25 ps, inside both. The ``trap_`` registers at the west
edge and the ``cov_`` registers at the east edge are both about 250 um from the
root, which makes the 25 ps reachable.

The SRAM clock pins are left out of the tree that balances the flops and are
tapped about 50 ps ahead of the flops around them. This covers the SRAMs'
50 ps hold on their 922 inputs, which would otherwise take about five hold
buffers each. The read paths gain the 50 ps on top of the SRAM's 218 ps
clock-to-output (240 ps with the 10% derate). The paths into the SRAM inputs
lose it, and keep 941 - 30 - 50 - 55 = 806 ps with the 50 ps setup derated.
Note that the advance is needed at FF, where hold is checked. An advance
built from buffer delay shrinks there to about 0.54 x 50 = 27 ps, so the tap
is set by its FF figure. At SS that is about 50 / 0.54 = 93 ps, which leaves
941 - 30 - 93 - 55 = 763 ps on the paths into the SRAM inputs. The hold-buffer
count in the run record shows where the tap ends up.

As built
~~~~~~~~

The first tree hung every top register on one tap at the middle and left the
balance to the tree builder. Clock gates with hundreds of registers spread
over the band gave deep gated trees, and the builder delayed every other
branch to match them, so the top's flops came out at about 630 ps mean at SS.
The tree is now built in five steps (flow/bbe/clock.tcl and
flow/bbe/clock_repair.tcl, the trials in runs/top_clock.rst):

- Clock gates with more than 24 registers, or with registers more than 40 um
  apart (half the perimeter of their box), are cloned, one copy for each
  group of at most 24 within that spread, split by location. Every copy
  stands at the middle of its group. All gates are ICGx5 in LVT and drive
  their registers directly. The spread limit came from the first routed top,
  where copies over 24 row-register flops across the band's height gave 93 ps
  of clock slew at TT.
- A BUFx24 trunk runs from the corner pin north to the channel between the
  band and the slices and along it to the middle, at most 80 um a segment.
  A three-level spine in the channel ends in one leaf under each slice.
- Each leaf takes the top's flops and gates below its slice. The builder
  builds one tree per leaf from BUFx12 in LVT, as in the slice, and does not
  balance across them.
- Slice pins are tapped from the trunk and the spine so that the slice's flops
  (154 ps behind the pin) meet the top's. Then every register group, that is
  the flops driven by one leaf buffer or one gate, gets a delay chain of its
  own up to the latest group's mean, a gate's chain ahead of its clock pin.
  The SRAMs are tapped next and a last round makes up for their load.
- Timing repair follows, with the SDC read again for the port budgets.

The groups end within about 45 ps of each other at SS. The cost is latency:
the latest group sets the mean at about 578 ps at SS, so the latest flop
stands near 613 ps, over the 600 ps limit before the derate is counted. The
run records give the measured figures.

Scan enable
~~~~~~~~~~~

Both modes hold scan_en by case analysis, so the flow's port buffering and
repair leave it alone. flow/bbe/scan_enable.tcl builds its tree after the
clock tree's repair: leaf buffers (BUFx6f) over at most 32 SE pins, middle
buffers (BUFx12f) over at most eight leaves, and a line of BUFx16f repeaters
60 um apart along the band from the port, each middle on the nearest stop.
Flops, clock gates and the slices' scan_en pins are all leaves' loads.

Port budgets
------------

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF. The minimum
input and output delays are 0. What is left inside the engine is the period
less the external delay, the 30 ps setup uncertainty and, for ``trap_`` and
``cov_``, the 25 ps by which a port register may sit from the mean arrival.

========= ===== ============== ===============================
ports     mode  external delay left inside
========= ===== ============== ===============================
``trap_`` func  423 ps         941 - 423 - 30 - 25 = 463 ps
``cov_``  func  470 ps         941 - 470 - 30 - 25 = 416 ps
``cfg_``  func  4.0 ns         10.0 - 4.0 - 0.03 = 5.97 ns
all       shift 4.0 ns         10.0 - 4.0 - 0.03 = 5.97 ns
========= ===== ============== ===============================

With a 0 ps minimum input delay, an input register clocked 25 ps after the
mean needs 25 + 8 ps and its own hold time from the pin. The input buffer and
the wire from the pin give part of it, and hold repair may add buffers by the
``trap_`` and ``cov_`` pins.

Hold and threshold voltage
--------------------------

Hold uncertainty is 8 ps on every clock and mode. The slice is closed with
10 ps of hold margin, because flat timing reads block hold 4 to 6 ps worse, so
at least 4 ps remain in the flat run. Seam hold at FF has about 13 ps for the
skew between neighbouring slices. Its hold buffers are placed inside the slice
by the seam pins, so every copy carries them.

SLVT cells are limited to 32% of the cells. Holding each level to 32% holds the
engine to it as well:

======= ============== ============
level   cells          SLVT at most
======= ============== ============
slice   22,000         7,040
top     14,000         4,480
engine  190,000        60,800
======= ============== ============

The table uses the requirements' estimates. At the corrected planned sizes
(slice 10,000, top 52,000, engine 132,000) the same 32% comes to 3,200, 16,640
and 42,240 cells.

We expect the slice's SLVT share to go first to its two loops, the accumulate
add with its bypass multiplexer and the boolean step through the 16:1 read
multiplexers.
