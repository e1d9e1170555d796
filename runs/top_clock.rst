Top clock tree, second design
=============================

The first pass's tree (top_route.rst) hung all 1,729 top sinks on one tap
in the middle of the band and let the builder balance them. Its flops came
out at 583 to 714 ps at SS with 131 ps of skew, and the latest SS arrival
with the 5% derate read 938 ps in the clock-tree check. The tree was
designed again on the first pass's placement (RTL at 0305318, the 45.6 um
slice), in a scratch work area with the stage's timing repair left out, and
then used for the frozen RTL's run.

Causes
------

The clock paths of the latest flops (report_checks with the clock expanded)
showed three causes.

- Clock gates with hundreds of registers. The output row register (320
  flops under u_out_buffer.u_row_gate) spreads from the slices' row pins to
  the five output SRAMs, and its gated tree alone took 224 ps mean and
  280 ps worst below the gate. The edge generator's data gate holds 1,002
  flops, the scanner's bank gates 513, the pairing's entry gates 252 each.
  The builder delays every other branch to the latest one, so these trees
  set the insertion of the whole top.
- The builder balances a gate as if its registers hung on the gate's clock
  pin once the gated nets carry no tree of their own, and it placed the
  slice pins by their Liberty view alone. Both left 100 to 130 ps of spread.
- With the stock tree from the corner, the root buffer stood at the middle of
  the sinks and the port's driving cell (BUFx4) drove the 200 um to it:
  167 ps before the first buffer.

::

    clk_core (in)                          167.4  (stock tree, port to root buffer)
    u_out_buffer.u_row_gate.u_cell/GCLK     32.6
    clkbuf_1_0_1_u_out_buffer.row_clk/Y     33.2   fanout 11, 79 fF
    clkbuf_leaf_14_u_out_buffer.row_clk/A   68.4   wire

Design
------

flow/bbe/clock.tcl and flow/bbe/clock_repair.tcl now build the tree in five
steps.

1. Every clock gate with more than 24 registers is cloned, once for each
   group of at most 24 split by location, and each copy stands at the middle
   of its group with the gate's clock, enable and test-enable nets. All gates
   become ICGx5 in LVT and drive their registers with no tree below them
   (272 copies in the frozen RTL's run).
2. A trunk of BUFx24 from the corner pin runs north and along the channel
   between the band and the slices to its middle, at most 80 um a segment,
   and a three-level spine in the channel ends in one leaf under each slice.
3. Each leaf takes the flops and gates of the band below its slice, and the
   builder builds one tree per leaf and the clk_cfg tree (-clk_nets), with
   no balancing across them.
4. Slice pins are tapped from the trunk and spine so that each slice's flops
   meet the top's (pin ahead by the slice's 154 ps), then every register
   group (the flops under one leaf buffer or one gate) gets a delay chain of
   its own up to the latest group's mean. The SRAMs are tapped next, and a
   last balancing round makes up for their load.
5. Timing repair as before, after the SDC is read again.

Trials
------

All on the first pass's placement, SS with the 5% derate as the flow reads
it, flops of the top only (slices listed apart):

================================================ ================ ================ ===========================
tree                                             top flops SS     top flops FF     slices
================================================ ================ ================ ===========================
first pass: one tap, builder balances            583 / 631 / 714  333 / 360 / 431  pins 630 at SS
stock builder from the corner, gates moved       564 / 630 / 695  306 / 358 / 413  pins 453 to 506
spine, column taps, builder balances all         about 730        not read         flops about 730
gates cloned to 48, trunk in BUFx24              about 660        not read         flops about 660
gates cloned to 24 as ICGx5, sinks on leaves     558 to 644       not read         pins 431 to 568
slices tapped after the tree                     489 / 560 / 622  290 / 331 / 364  pins 391 to 438
per-leaf trees, register groups balanced         580 / 610 / 648  337 / 356 / 386  pins 436 to 467
================================================ ================ ================ ===========================

Figures are min / mean / max in ps from a session with one corner loaded
(build scripts of the trial area, not committed). The last row's flow report
read 570 to 615 ps, before the taps were moved ahead of the balance.

Frozen RTL's run
----------------

On the frozen RTL's placement (the 42.8 um slice and the 414 um die):

::

    [INFO FLW-0924] 272 clock gate copies added.
    [INFO FLW-0920] Clock trunk to x 207.1 y 91.0, 8 leaves, top sinks by column: 355 455 369 440 270 67 34 11; 8 slice and 9 SRAM pins wait for the tree.
    [INFO FLW-0922] g_slice\[0\].u_slice at 448.9 ps (target 430.1 ps) from clock_spine_0_1 and 1 delay buffers.
    [INFO FLW-0921] 518 register groups balanced to 594.0 ps at SS with 1311 delay buffers: flops at 582.6 to 624.9 ps.

After the tree's timing repair (make top-record on 4_cts.odb, placement
parasitics with the clock wire as M5, runs/bbe_cts2_clock.txt):

========================= ================ ================ ===========
sinks                     SS min/mean/max  FF min/mean/max  target
========================= ================ ================ ===========
top flops, clk_core       583 / 598 / 625  337 / 347 / 370  600 at SS
slice clock pins          432 / 447 / 460  255 / 271 / 281
slice flops (pins + own)  about 586 to 614 about 346 to 372
trap\_ and cov\_ flops    585 / 603 / 615  338 / 347 / 355  mean +-25
trapezoid SRAM clocks     547 to 564       327 to 339       15 ps ahead at FF
output SRAM clocks        508 to 520       295 to 304       50 ps ahead at FF
========================= ================ ================ ===========

The skew across both levels is about 42 ps at SS and 35 ps at FF, and the
port registers lie within 17.5 ps of their mean at SS and 9.5 ps at FF. The
trapezoid SRAMs lead their flops by about 10 ps at FF and the output SRAMs
by about 44 ps. Setup after repair was -1.5 ps at SS and hold +10.0 ps at FF.

Open
----

- The latest flop arrives at about 625 ps at SS before the derate, so the
  600 ps insertion limit is missed by about 5%. The latest groups are the
  row register's and the pairing's gate copies, whose gate input comes after
  four levels of their column's tree.
- A slice tap's delay buffer is about 25 ps, so a pin can land up to 19 ps
  after its target (slices 0 to 5 in the run above).
- The own clock-tree check across both levels has not been run on the
  routed layout; the figures above use placement parasitics.

Third design (fourth layout)
----------------------------

The third layout's tree reached the spine's leaves at about 413 ps at SS
through eight BUFx24 stages, and its latest register groups sat another
180 ps below them. The balance brought every group to those, and the own
clock-tree check read 624.0 ps with the 5% derate against 600 ps. The tree
was worked over on the third layout's placement in a scratch work area, one
cause at a time, reading the clock path of the latest flop after each trial
(flow report lines and an own path walk, not committed).

- Trunk repeaters stand at most 120 um apart, in place of 80 um, and the
  spine has one level less: the root at the middle of the slice row drives
  one BUFx24 for each pair of slices, and each of those the two leaves. The
  leaves came in at about 363 ps, against 413.
- The latest flop (u_sequencer.launch_step_b[1], 567 ps) sat behind a
  balance chain whose last BUFx4f drove 15 flops in 45 ps. The last buffer
  of a chain that drives registers is now a BUFx12f.
- The builder takes the clock gates for macros and clusters them four at a
  time over up to 168 um. The latest groups (the scanner list's slot gates,
  527 ps) hung on a cluster buffer whose wire took 52 ps, so gates are
  clustered over at most 25 um.
- The slices' pins hang on the spine's pair nets directly, without the
  30 ps tap buffer. A first try allowed taps up to 150 um away and loaded a
  pair net with a 132 um stub, which moved the balance target up by 25 ps;
  taps now stay within 40 um.
- A try that lifted every gate within 15 ps of the latest group one buffer
  up its column's tree moved 345 gates onto the parent nets, whose load then
  raised the latest group's mean to 688 ps. It was dropped.

================================================ ============== ==================
tree                                             balance target flops at SS
================================================ ============== ==================
third layout, as built (4_cts)                   577.8          up to 594 routed
trunk at 120 um, spine one level less            529.4          519.7 to 565.8
direct slice taps within 150 um, gate clusters   553.9          540.0 to 574.5
of 25 um
direct taps within 40 um, BUFx12f chain ends     512.9          500.8 to 539.7
================================================ ============== ==================

Figures are the flow's own lines (FLW-0921) after the balance, with the
clock wire estimated on M5 and placement parasitics, before timing repair.

The fourth layout's run (RTL of d25c5e7, flow of 0ed817b) on its own
placement:

::

    [INFO FLW-0924] 567 clock gate copies added.
    [INFO FLW-0921] 884 register groups balanced to 511.8 ps at SS with 1475 delay buffers: flops at 497.3 to 533.3 ps.
    [INFO FLW-0926] Chains 8, 9, 10 stitched again over 884 clock groups (10143 registers, 882 hops between groups, 8 scan buffers removed).
    [INFO RSZ-0046] Found 433 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 910 hold buffers.

After the tree's timing repair (make top-record on 4_cts.odb,
runs/bbe_cts4_clock.txt), setup is met at SS and hold is +3.8 ps at FF:

========================= ===================== ===================== ===========
sinks                     SS min/mean/max       FF min/mean/max       target
========================= ===================== ===================== ===========
top flops, clk_core       496.8 / 514.5 / 533.4 287.2 / 299.8 / 314.1 600 at SS
slice clock pins          352.1 / 356.3 / 360.9 213.1 / 218.7 / 224.7
port registers            502.1 / 516.8 / 530.9 297.0 / 304.6 / 310.0 mean +-25
========================= ===================== ===================== ===========

The port registers lie within 14.7 ps of their mean at SS and 7.6 ps at FF.

Scan order by clock group
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair after the third layout's tree found 4,466 to 4,757 endpoints,
nearly all scan hops from one register group to the next, whose clock paths
differ below the spine and take the 5% derate on the part that is not
shared. After the tree, chains 8 to 10 are now stitched again group by
group (flow/bbe/scan_restitch.tcl): the groups follow the placement order
of their first register, and each group's registers their own order, so
only 882 hops cross from one group to another. The same tree with the
placement-order chains (the first trial above) took 5,471 hold buffers
after the tree; with the new order it took 910.
