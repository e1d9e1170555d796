Release 1.0
===========

Release 1.0 is commit c0f3c9a. Its build inputs are those of 76411ed; c0f3c9a
adds the record of the second ECO version and empties signoff/pending.

The run
-------

``make signoff NUM_CORES=14`` ran from a fresh clone of the repository at
76411ed, in a folder of its own with an empty build folder, under ``env -i``
with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only and an empty HOME, on this
machine's 15 cores and 47 GB, beside other work of the session. It started
at 22:45:51 UTC. The notes below say where the run left that course.

1. At 00:25 a process kill aimed at another sign-off run (top-signoff-6,
   whose command line the recipe's shell also matched) ended the ``make
   signoff`` recipe's shell, exit status 2. Its child ``make top-eco`` went
   on and finished the top's ECO stage and the eco variant at 02:05.
2. At 00:33, during the top's detailed routing, the clone was moved on to
   c0f3c9a (git pull), which changes no build input: it adds a record and
   empties signoff/pending, whose two rows top-eco-5 and its runs had shown
   clear.
3. At 00:58 the locked limits were made reachable from the clone's folder,
   as they are from the working checkout, so that sign-off's lock check
   compares them; the slice's first sign-off run (23:21) had found no lock
   and marked the check not applicable.
4. From 00:58 to 01:07, ``make top-final NUM_CORES=14`` finished the top's
   base variant, which the recipe's next step needs.
5. At 02:06 ``make -o top-eco signoff NUM_CORES=14`` started the recipe
   again from the same clone, meant to take the ECO stage as done. The
   recipe calls ``make top-eco`` by name, which -o does not hold back, so
   the ECO stage ran a second time from the base database, with the same
   figures in every line, and the recipe went on from there.

Timeline
--------

=============================================== ==========
step (first make signoff unless named)          ended, UTC
=============================================== ==========
slice synthesis                                 22:46:42
slice placement                                 22:51:20
slice clock tree                                22:52:38
slice routing                                   23:15:57
slice GDS                                       23:17:36
slice sign-off run (SIGNOFF PASS)               23:21:29
slice views                                     23:21:59
top synthesis                                   23:24:47
top floorplan                                   23:27:52
top placement                                   23:45:00
top clock tree                                  00:00:04
top global route                                00:17:26
top detailed route                              00:56:04
top ECO stage, two rounds                       01:58
eco variant finished                            02:05
make top-final, base variant (by hand)          01:07
second make: slice sign-off run (SIGNOFF PASS)  02:13
second make: ECO stage again                    03:03
second make: eco variant finished               03:12
second make: top sign-off run (SIGNOFF PASS)    03:33
second make: own checks, scan, hand-off         03:54:42
=============================================== ==========

Slice
-----

Both sign-off runs of the slice ended in SIGNOFF PASS. The second, with the
lock compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 34 s
    PASS  slack        30 of 30 items passed, 35 s
    PASS  drc          3 of 3 items passed, 217 s
    PASS  ir           2 of 2 items passed, 218 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal slice-signoff-5's: setup +20.5 ps at SS, hold +36.3 ps at
SS and +13.1 ps at FF, utilization 59.5%, IR drop 0.28%, 9,537 cells,
2,886.8 um2, 3.64 mW, clock arrival 153.9 ps at SS.

Top
---

Every stage of the top gave the figures of the fourth layout (top-route-4)
and of top-eco-5: 884 register groups balanced to 511.8 ps with 910 hold
buffers after the tree, 474 at global route, no router violation, and the
ECO stage's lines (both runs of it alike):

::

    ECO base   ss    setup WNS   -25.5 TNS    -89.5  hold WNS   28.9 TNS     0.0 ps  0 hold endpoints under 12 ps  53 slew violations, worst 387 ps  0 capacitance violations  port registers within 25.0 ps  95 s
    ECO base   ff    setup WNS   184.3 TNS      0.0  hold WNS   -7.8 TNS   -13.8 ps  113 hold endpoints under 12 ps  37 slew violations, worst 365 ps  0 capacitance violations  port registers within 27.3 ps  50 s
    ECO round 1: setup WNS 0.2 TNS 0.0 ps, hold WNS 10.3 TNS 0.0 ps, 4 hold endpoints under 12 ps, 1 slew and 0 capacitance violations, port registers within 16.9 ps, 150 buffers added, 10 removed, 8 cells swapped and 20 resized, 356 nets routed again, 0 router violations (0 added), edits 174 s, routing 1480 s
    ECO round 2: setup WNS 1.0 TNS 0.0 ps, hold WNS 12.0 TNS 0.0 ps, 0 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 17.0 ps, 5 buffers added, 0 removed, 0 cells swapped and 1 resized, 12 nets routed again, 0 router violations (0 added), edits 128 s, routing 1461 s
    ECO: nothing left to repair after 2 rounds

make top-signoff-files chose the eco variant ("top: sign-off reads the eco
variant"). The top's sign-off run of the second make:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  crossings    7 of 7 items passed, 141 s
    PASS  macros       15 of 15 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  corners      11 of 11 items passed, 267 s
    PASS  rtl          6 of 6 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  power        4 of 4 items passed, 465 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  exceptions   3 of 3 items passed, 652 s
    PASS  clocks       16 of 16 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  sdc          23 of 23 items passed, 653 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  routing      6 of 6 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main figures:

=============================== ================================================
figure                          release-1.0
=============================== ================================================
setup at SS                     +1.0 ps
hold, worst corner              +12.0 ps (FF)
sign-off's port skew, clk_core  25.9 ps at SS and 28.4 ps at FF, at most
                                47.1 ps, over its 277 port registers
IR drop                         1.18% on VDD, 1.41% on VSS (share 2.0%)
power, TT, workload activity    99.75 mW for the engine, 3.64 mW a slice
sustained row time              8.00 cycles (bench_row_cycles), all thirteen
                                scan_cost tiles at 8.00
cells                           51,207 (at most 78,000; 52,000 planned),
                                62,054 placed
die area                        68,634 um2 (goal at most 71,000)
mutants                         29 of 30, control 20 of 20
coverage                        100% lines, 99.75% branches
router and DRC violations       0
=============================== ================================================

The row time and the power come from the sustained workload in the bench
and its activity, at the release commit. The record check found every main
figure within 2% of runs/signoff.csv, which then held top-eco-4's figures.
Once the release runs had passed, ``signoff run signoff/bbe.toml --record
--only slack,power,placement,routing -j 12`` on the same build at c0f3c9a
(04:38 to 04:50, SIGNOFF PARTIAL as --only gives) renewed the top's rows
with this layout's: setup 0.00099 ns, hold 0.012017 ns, power 99.7463 mW,
cell area 9,142.02 um2 and wire length 715,800 um. The slice's rows already
held its figures.

Own checks and simulations
--------------------------

The second make's own checks, scan shift simulation (on the base variant's
final database, as SCAN_TOP_ODB takes by default; the ECO stage adds no
flop) and four-state simulation:

::

    PASS flat timing SS: setup 1.0 ps (crossing 105.2 ps), hold 28.7 ps (crossing 46.1 ps)
    PASS flat timing FF: hold 12.0 ps (crossing 13.6 ps)
    PASS clock tree SS: insertion 557.7 ps (limit 600.0), skew 64.5 ps (limit 100.0), port registers within 16.4 ps of the mean (target 25.0)
    PASS clock tree FF: skew 55.8 ps (limit 100.0), port registers within 17.0 ps of the mean (target 25.0)
    PASS SLVT share: top 9.2 %, slice 18.0 %, engine (8 slices) 14.4 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps
    chain 0: 1536 flops, out after 1536 cycles
    (chains 1 to 7 alike)
    chain 8: 3381 flops, out after 3381 cycles, inverted
    chain 9: 3381 flops, out after 3381 cycles, inverted
    chain 10: 3381 flops, out after 3381 cycles, inverted
    chain 11: 373 flops, out after 373 cycles, inverted
    6826 shift cycles at 10 ns, 0 of 12 chains failed
    SCAN SHIFT PASS
    422 clk_core and 40 clk_cfg cycles, 128 beats, 0 failures
    XCHECK PASS

make handoff wrote the views from the eco variant and the run's SPEF, and
make handoff-check read them back:

::

    PASS abstract outline: 414.304 x 165.660 um, layout 414.304 x 165.660 um
    PASS abstract pins: 393, layout 393
    PASS abstract pin layers: 100 M5, 293 M4
    PASS abstract pin sides: 100 south, 163 east, 130 west
    PASS abstract pin directions: 208 output, 185 input
    PASS abstract supply pin VDD: 15 on M8 (layout 15), 38 on M9 (layout 38)
    PASS abstract supply pin VSS: 15 on M8 (layout 15), 38 on M9 (layout 38)
    PASS abstract obstructions on M1, M2, M3, M4, M5, M6, M7, expected M1, M2, M3, M4, M5, M6, M7
    PASS mode SDC bbe.func.sdc: 2 reference pins
    PASS mode SDC bbe.shift.sdc: 2 reference pins
    PASS model bbe_ss.lib pins: 393, layout 393
    PASS model bbe_ff.lib pins: 393, layout 393
    PASS model SS setup: 127 ports, largest deviation -0.0 ps at cfg_wdata[9], tolerance 10 ps
    PASS model SS hold: 127 ports, largest deviation 0.0 ps at cov_ready, tolerance 10 ps
    PASS model SS clock to output: 179 ports, largest deviation -6.7 ps at cov_data[10], tolerance 10 ps
    NOTE model SS early clock to output: the model's late figure exceeds the design's early one by up to 151.9 ps (trap_ready)
    PASS model FF setup: 127 ports, largest deviation 0.0 ps at cfg_wdata[0], tolerance 10 ps
    PASS model FF hold: 127 ports, largest deviation -0.0 ps at trap_data[97], tolerance 10 ps
    PASS model FF clock to output: 179 ports, largest deviation -9.4 ps at cov_data[10], tolerance 10 ps
    NOTE model FF early clock to output: the model's late figure exceeds the design's early one by up to 104.7 ps (cov_valid)

The second make ended at 03:54:42 with exit status 0.

make signoff does not run the bad cases. They ran on the same layout at
76411ed (runs/own_checks.rst), and every one failed as it must.

Release runs
------------

With every check passed, ``signoff run --release`` ran on each level in the
same clone at c0f3c9a, each into a folder of its own (--out
build/signoff-release/NAME), the slice's at -j 4 from 02:33 beside the ECO
stage's second run and the top's at -j 8 from 03:40:

::

    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true`` and nothing not run. The top's release
run took 35 minutes, mutants and DRC the longest (1,955 s and 2,087 s from
its start).

Against the README
------------------

The README's table of targets was written from this run's lines: the row
time, setup and hold, utilization, channels, insertion, skew, port window,
SLVT share, IR drop, slew, size, die area, mutants and coverage are this
run's figures, and the top's stage figures equal those of top-route-4 and
top-eco-5 recorded in runs/top_route.rst and runs/own_checks.rst. The slice's
figures equal slice-signoff-5's.

The steps of one make signoff, without the ECO stage's second run and the
slice's second sign-off run, took about 4 hours 10 minutes at 14 threads.
