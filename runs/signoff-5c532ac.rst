make signoff at 5c532ac
=======================

The first `make signoff` of the RTL of ee771f0 (reset_and_empty.rst). It
signed off the slice but gave no verdict on the top. It was stopped by
`make signoff-stop` at 04:30:49 UTC, for lack of time, in the first round of
the top's ECO stage. The design is therefore not signed off.

The run
-------

``make signoff NUM_CORES=14`` ran from a fresh clone of the repository at
5c532ac, beside the locked limits, with an empty build folder, under
``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only and an empty
HOME, on the machine's 15 cores and 47 GB. Nothing was done by hand before the stop. It
started at 00:11:30 UTC. A `make ci` in another clone ran beside it at
nice 19 from 03:15.

An earlier start at ee771f0, begun at 23:21:23 the same way, was stopped by
`make signoff-stop` at 00:10, in the top's placement. Its slice sign-off run
passed every check but the record, which failed on the two new bench figures
alone::

    FAIL  record       26 of 27 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_emptyA_rows, bench_emptyB_rows
    SIGNOFF FAIL bbe_slice (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

5c532ac records them (``signoff run --only bench --record`` on each level).

Timeline
--------

=============================================== ==========  ================
step                                            ended, UTC  release-1.0, h:m
=============================================== ==========  ================
slice synthesis                                 00:12:29    0:01
slice placement                                 00:18:23    0:05
slice clock tree                                00:19:57    0:07
slice routing                                   00:44:20    0:30
slice GDS                                       00:46:51    0:32
slice sign-off run (SIGNOFF PASS)               00:52:53    0:36
top synthesis                                   00:52:55    0:39
top floorplan                                   00:56:31    0:42
top placement                                   01:17:35    1:00
top clock tree                                  01:53:35    1:15
top global route                                02:40:32    1:32
top detailed route, 0 violations                03:42:20    2:10
top base variant finished (beside the ECO)      03:55:20    (by hand)
top ECO stage, round 1 edits                    03:52:25    
top ECO stage, round 1 routing                  stopped     3:12 (2 rounds)
=============================================== ==========  ================

The right column is release-1.0's time from its start for the same step.
The slice and the top's synthesis ran at release-1.0's pace. The top's
clock tree took 36 minutes against 15, and global routing 47 against 17,
both in timing repair: the placed design began 120 ps worse (below).

Slice
-----

The slice's sign-off run, with the lock compared, in the background of the
top's flow::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 61 s
    PASS  drc          3 of 3 items passed, 345 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal release-1.0's in every digit (setup +20.5 ps, hold
+13.1 ps at FF, 3.6403 mW, 9,537 cells, 2,886.8 um2), as they must: the
slice's RTL, scripts and tools are the same.

Top
---

=========================== ==================== ====================
stage figure (SS, setup)    fourth layout        this run
=========================== ==================== ====================
placed, ideal clocks        -31.5 ps             -152.4 ps
after the tree and repair   +0.1 ps              -62.7 ps, 2 endpoints
global route, after repair  -9.9 ps, 4 endpoints -48.1 ps, 27 endpoints
clock tree                  884 groups, 511.8 ps 906 groups, 515.7 ps
hold buffers, tree / GRT    910 / 474            932 / 927
routed base, setup at SS     -25.5 ps, TNS -89.5  -35.4 ps, TNS -175.5
routed base, hold at FF      -7.8 ps              +3.2 ps
slew misses, SS / FF         53 / 37              16 / 3 (worst 517 ps)
port registers, SS / FF      25.0 / 27.3 ps       21.9 / 24.2 ps
router violations            0                    0
detailed route               42 min, 12 threads   62 min, 14 threads
=========================== ==================== ====================

The placed design's worst path is the one that was also the fourth
layout's worst placed path, from a row-table register (next_row_limit)
through a bank's candidate count into its none and few flags. Here it passes
15 logic cells and 7 placement buffers and reads -152.4 ps with ideal
clocks. The RTL change does
not touch that logic, but it changes the flattened netlist that synthesis
and placement work on, and this path and the reset broadcast moved with it.
After global route the worst endpoint is cov_valid, which is gated with the
synchronized core reset: -50.7 ps from u_core_reset_sync through the reset's
buffer tree. The reset gating of trap_ready and cov_valid is unchanged.

The ECO stage's base lines and its first round's edits:

::

    ECO base   ss    setup WNS   -35.4 TNS   -175.5  hold WNS   23.4 TNS     0.0 ps  0 hold endpoints under 12 ps  16 slew violations, worst 517 ps  0 capacitance violations  port registers within 21.9 ps  133 s
    ECO base   ff    setup WNS   160.4 TNS      0.0  hold WNS    3.2 TNS     0.0 ps  84 hold endpoints under 12 ps  3 slew violations, worst 490 ps  0 capacitance violations  port registers within 24.2 ps  79 s
    ECO edited, changed nets without parasitics: setup WNS -24.4 TNS -28.3  hold WNS 12.0 ps  0 slew violations
    ECO: 82 cells added, 4 removed, 86 swapped, 31 resized, 12 moved, 249 nets to route again (4 clock nets), 11 s

The round's routing took 30 minutes and then routed again one net whose pin
had no access point. In release-1.0 the first round went from -25.5 ps to
+0.2 ps and the second to +1.0 ps. Here the first round's edits leave an
estimated -24.4 ps before routing.

bbe_route5.png shows the routed base layout, drawn by flow/bbe/image.tcl
and layout_png.py from a copy of its database (the make top-record steps).
The floorplan and macro places are those of the fourth layout
(bbe_route4.png).

What did not run
----------------

The run ended in the ECO stage, so none of these ran on this RTL's top:
the ECO rounds, the eco variant's finish, the top's sign-off run, the own
checks (flat timing, clock tree, SLVT share, slice utilization, channel
width, register file), the scan shift simulation, the four-state check and
the hand-off views with their check. The top's figures in the README's
table are open for this RTL. The four-state check and the bench did run on
this RTL's sources outside the run (make xcheck, and the function checks in
reset_and_empty.rst).
