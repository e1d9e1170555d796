make signoff at f0fa24b
=======================

The first `make signoff` with the core reset's port gates kept at the
reset's root (flow/bbe/reset_split.tcl), on the RTL of ee771f0. It ran
straight through from a fresh clone to the end of the recipe. The slice
signed off; the top did not: its sign-off run failed one check, setup at
SS, by 12.1 ps on four endpoints of the edge generator. The design is
therefore not signed off.

The run
-------

``make signoff NUM_CORES=14`` ran from a fresh clone of the repository at
f0fa24b, beside the locked limits, with an empty build folder, under
``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only and an empty
HOME, on the machine's 15 cores and 47 GB. Nothing was done by hand. It
started at 05:37:15 UTC and the recipe ended at 09:28:13 UTC with make's
error status (exit 2), because the top's sign-off run and the flat timing
own check failed; every later step of the recipe still ran. A `make ci` in
another clone ran beside it at nice 19 from 05:48 to 05:59 (12 passed,
0 failed).

Two earlier starts this day were stopped by `make signoff-stop`, both in
the slice's stages:

- 3b795f0 (05:04) gated the port outputs with a copy of the reset
  synchronizer's last stage. A scratch `signoff run --only crossings` on a
  small netlist with that synchronizer failed: "stage 1 of 2 must feed one
  flip-flop of its own clock and nothing else". f0fa24b's parent takes the
  copy back.
- 5ba3fa9 (05:19) split the reset net behind a dont_touch buffer. A
  `make top-place` beside it stopped in timing-driven global placement
  (RSZ-3006: no buffer can go in front of a dont_touch input). f0fa24b uses
  two inverters instead; its floorplan and global placement were run to the
  end before the start.

Timeline
--------

=============================================== ==========  ===========
step                                            ended, UTC  at 5c532ac
=============================================== ==========  ===========
slice routing                                   05:56:18    0:33
slice GDS and views                             05:58:03    0:35
slice sign-off run (SIGNOFF PASS)               06:00:33    0:41
top synthesis                                   06:00:30    0:41
top floorplan (reset split)                     06:01:58    0:45
top placement                                   06:14:01    1:06
top clock tree                                  06:29:32    1:42
top global route                                06:57:38    2:29
top detailed route, 0 violations                07:28:02    3:31
top base variant finished (beside the ECO)      07:35:56
ECO round 1 (edits 3 min, routing 45 min)       08:19:54    stopped
ECO round 2 (routing 17 min)                    08:40:59
ECO round 3 (routing 16 min)                    09:01:27
eco variant finished                            09:07:43
top sign-off run (SIGNOFF FAIL), own checks,
scan shift, four-state check, hand-off views    09:28:13
=============================================== ==========  ===========

The right column is the run at 5c532ac, from its own start. This run took
3 h 51 min in all; the top's routed database came 1 h 51 min after the
start against 3 h 31 min.

Slice
-----

The same as at 5c532ac in every figure, with the lock compared::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

reset_split found the synchronized core reset's root net (85 loads through
synthesis buffers), kept the trap_ready and cov_valid gates on it and moved
the other loads behind the inverter pair. With ideal clocks after placement
cov_valid had +50.1 ps (a trial `make top-place` of the same netlist, on
the placed slice's views), where the run at 5c532ac failed on it after
global route.

=============================== ====================== ======================
stage figure (SS, setup)        run at 5c532ac         this run
=============================== ====================== ======================
placed, ideal clocks            -152.4 ps              -98.5 ps, TNS -366.9
after the tree and repair       -62.7 ps               -11.0 ps, 1 endpoint
after global route and repair   -48.1 ps               -47.0 ps, 28 endpoints
routed base                     -35.4 ps, TNS -175.5   -33.0 ps, TNS -568.8
routed base, hold at FF         +3.2 ps                +1.7 ps
ECO round 1 / 2 / 3             (stopped)              -13.9 / -11.2 / -12.1
=============================== ====================== ======================

The ECO stage's lines::

    ECO base   ss    setup WNS   -33.0 TNS   -568.8  hold WNS   24.8 TNS     0.0 ps  0 hold endpoints under 12 ps  27 slew violations, worst 358 ps  0 capacitance violations  port registers within 30.4 ps
    ECO base   ff    setup WNS   178.0 TNS      0.0  hold WNS    1.7 TNS     0.0 ps  50 hold endpoints under 12 ps  12 slew violations, worst 348 ps  0 capacitance violations  port registers within 27.7 ps
    ECO round 1: setup WNS -13.9 TNS -42.0 ps, hold WNS 11.5 TNS 0.0 ps, 7 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.8 ps, 58 buffers added, 2 removed, 150 cells swapped and 27 resized, 195 nets routed again, 0 router violations
    ECO round 2: setup WNS -11.2 TNS -15.6 ps, hold WNS 12.1 TNS 0.0 ps, 0 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.8 ps, 13 buffers added, 0 removed, 58 cells swapped and 19 resized, 71 nets routed again, 0 router violations
    ECO round 3: setup WNS -12.1 TNS -16.5 ps, hold WNS 12.1 TNS 0.0 ps, 0 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.9 ps, 0 buffers added, 0 removed, 4 cells swapped and 2 resized, 9 nets routed again, 0 router violations

Sign-off read the eco variant. Its verdict lines::

    FAIL  slack        35 of 36 items passed, 129 s
            fail setup/func/SS: -0.012078 ns (at least 0), u_feeder.u_edge_gen.g_trapezoid[0].u_left.base[6]$_DFF_P_/QN to u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[56]$_SDFF_PP0_/D; 4 of 24908 endpoints miss, by 0.01653 ns in all
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL bbe (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the lock, crossings, equivalence, gate-level
simulation, DRC, LVS tracing, IR drop and the record among them. Figures
of report.json: setup -12.1 ps at SS (+132.2 ps TT, +178.2 ps FF), hold
+12.1 ps at FF, 63,795 placed cells, 56,630 synthesized cells, 9,291.9 um2
of cells, 712,276 um of wire, 0 router violations, 99.31 mW on the
workload, 1.43% IR drop, mutants 96.7% and 95.0%, 50,198 timed endpoints.

The own checks, from the same run::

    FAIL flat timing SS: setup -12.1 ps (crossing 87.4 ps), hold 26.6 ps (crossing 46.0 ps)
    PASS flat timing FF: hold 12.0 ps (crossing 12.0 ps)
    PASS clock tree SS: insertion 550.3 ps (limit 600.0), skew 71.5 ps (limit 100.0), port registers within 23.7 ps of the mean (target 25.0)
    PASS clock tree FF: skew 68.1 ps (limit 100.0), port registers within 24.9 ps of the mean (target 25.0)
    PASS SLVT share: top 8.4 %, slice 18.0 %, engine (8 slices) 14.1 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps
    XCHECK PASS (422 clk_core and 40 clk_cfg cycles, 128 beats, 0 failures)
    SCAN SHIFT PASS (6842 shift cycles at 10 ns, 0 of 12 chains failed)

The hand-off views were written and read back (every line PASS).

The miss
--------

The four failing endpoints are edges registers of the edge generator's
trapezoid 0. After global route the worst path (read from
5_global_route.rpt) ran from base[3] through the 28-bit add of base and
slope and the clamp, 30 cells of SLVT logic and 770 ps, into edges[51].
Its launch flop sits under one clock spine and its capture flop under the
next, and the capture clock arrived 115 ps before the launch clock with the
5% derates, 90 ps after the common-path credit. The ECO stage's sizing took
the routed -33.0 ps to -12.1 ps and then stopped gaining. What is left to
try: the edge generator's flops under one spine (or a delay on the capture
group's balance chain), and a shallower add and clamp in the RTL.

No layout picture of this run is committed: `make top-record` on the eco
variant's final database (TOP_RECORD_STAGE=../signoff/6_final) stopped with
an error in its OpenROAD step, and there was no time left to find why.
runs/bbe_route5.png, of the run at 5c532ac, has the same floorplan.
