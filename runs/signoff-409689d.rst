make signoff at 409689d
=======================

The second `make signoff` on the RTL of ee771f0. It adds one step to the
top's ECO stage: after sizing, a setup endpoint that still fails gets its
capture group's clock delayed by a delay buffer ahead of the group's clock
driver, where the group's own launched paths keep 10 ps of setup slack and
its hold and clock bounds hold (flow/bbe/eco_clock.tcl). The run went
straight through from a fresh clone. The slice signed off; the top did not:
setup at SS failed by 14.0 ps on two edge generator endpoints. The design
is therefore not signed off.

The run
-------

``make signoff NUM_CORES=14`` ran from a fresh clone at 409689d, beside the
locked limits, with an empty build folder, under ``env -i`` with PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE only and an empty HOME, on the machine's
15 cores and 47 GB. Nothing was done by hand. It started at 20:27:59 UTC and
the recipe ended at 00:33:50 UTC with make's error status (exit 2), because
the top's sign-off run and the flat timing own check failed. Every later
step still ran. A `.ci/run` of 606d9e8 ran beside it at nice 19 from 20:40
to 21:02 (12 passed, 0 failed).

=============================================== ==========
step                                            ended, UTC
=============================================== ==========
slice GDS and views                             21:02:57
slice sign-off run (SIGNOFF PASS)               21:06:59
top synthesis                                   21:06:57
top placement                                   21:19:21
top clock tree                                  21:33:16
top global route                                21:57:02
top detailed route, 0 violations                22:26:06
ECO rounds 1 / 2 / 3 (routing 52, 16, 18 min)   00:07:17
top sign-off run (SIGNOFF FAIL), own checks,
scan shift, four-state check, hand-off views    00:33:50
=============================================== ==========

Up to the routed base variant every figure equals the run at f0fa24b
(placed -98.48 ps and TNS -366.87, global route -46.98 ps, routed base
-33.0 ps and TNS -568.8, hold +1.7 ps at FF), since nothing before the ECO
stage changed and the flow repeats exactly at 14 threads.

Slice
-----

::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

The ECO stage's lines::

    ECO round 1: setup WNS -14.2 TNS -34.4 ps, hold WNS 11.5 TNS 0.0 ps, 7 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.8 ps, 60 buffers added, 2 removed, 150 cells swapped and 27 resized, 199 nets routed again, 0 router violations (0 added), edits 175 s, routing 3149 s
    ECO round 2: setup WNS -11.5 TNS -12.4 ps, hold WNS 12.1 TNS 0.0 ps, 0 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.8 ps, 12 buffers added, 0 removed, 25 cells swapped and 20 resized, 75 nets routed again, 0 router violations (0 added), edits 133 s, routing 982 s
    ECO round 3: setup WNS -14.0 TNS -14.9 ps, hold WNS 12.1 TNS 0.0 ps, 0 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.9 ps, 0 buffers added, 0 removed, 1 cells swapped and 2 resized, 16 nets routed again, 0 router violations (0 added), edits 115 s, routing 1078 s
    ECO: 5_route is 5_4_eco_r3.odb, 6068 s

The new step's lines (round 1, then rounds 2 and 3)::

    ECO: capture group u_feeder.u_scanner.g_bank\[0\].u_bank.u_gate.u_cell not delayed, endpoint u_feeder.u_scanner.g_bank[0].u_bank.few$_DFF_P_/D -7.7 to 7.3 ps, launch 0.3 ps, hold 11.2 ps, latest clock 519.0 of 550.2 ps
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone47 not delayed, endpoint u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[56]$_SDFF_PP0_/D -6.5 to 8.5 ps, launch -6.1 ps, hold 6.8 ps, latest clock 539.5 of 550.2 ps
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone67 delayed by clock_skew_0, endpoint u_feeder.u_edge_gen.g_trapezoid[0].u_right.edges[50]$_SDFF_PP0_/D -3.1 to 11.8 ps, launch 13.4 ps, hold 5.2 ps, latest clock 504.7 of 550.2 ps
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone47 not delayed, endpoint ...edges[56]$_SDFF_PP0_/D -5.3 to 9.7 ps, launch -2.9 ps, ...
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone47 not delayed, endpoint ...edges[56]$_SDFF_PP0_/D -6.2 to 8.8 ps, launch -3.0 ps, ...

Sign-off read the eco variant::

    FAIL  slack        35 of 36 items passed, 135 s
            fail setup/func/SS: -0.013994 ns (at least 0), u_feeder.u_edge_gen.g_trapezoid[0].u_left.base_slope[4]$_DFF_P_/QN to u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[56]$_SDFF_PP0_/D; 2 of 24908 endpoints miss, by 0.01493 ns in all
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL bbe (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Figures of report.json: setup -14.0 ps at SS (+132.2 ps TT, +178.4 ps FF),
hold +26.5 ps at SS and +12.1 ps at FF, 63,796 placed cells, 56,630
synthesized cells, 9,292.0 um2 of cells, 712,261 um of wire, 0 router
violations, 99.31 mW on the workload, 1.43% IR drop, mutants 96.7% and
95.0%, 50,198 timed endpoints.

The own checks::

    FAIL flat timing SS: setup -14.0 ps (crossing 87.4 ps), hold 26.5 ps (crossing 46.0 ps)
    PASS flat timing FF: hold 12.1 ps (crossing 12.3 ps)
    PASS clock tree SS: insertion 550.3 ps (limit 600.0), skew 71.5 ps (limit 100.0), port registers within 24.1 ps of the mean (target 25.0)
    PASS clock tree FF: skew 68.1 ps (limit 100.0), port registers within 24.9 ps of the mean (target 25.0)
    PASS SLVT share: top 8.4 %, slice 18.0 %, engine (8 slices) 14.0 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps
    XCHECK PASS
    SCAN SHIFT PASS

The hand-off views were written and read back (every line PASS).
runs/bbe_route6.png is the eco variant that sign-off read.

Why the new step did not close it
---------------------------------

The edges registers of trapezoid 0's left edge share clock gate copies
with base and base_slope registers of the same edge, whose own paths into
other edges registers also fail or nearly fail. Delaying the capture group
of edges[56] (clone47) would have given that endpoint +8.5 ps, but the
paths that the same group launches had -6.1 ps, so the step refused it in
every round. It delayed one other group (clone67, +14.9 ps at that
endpoint). The sizing rounds then moved the worst slack between -11.5 and
-14.2 ps.

A timing session on the routed base variant at SS (outside the run) gave
the worst setup slack into each register bank of the edge generator:

=============================== ====== ====== ====== ======
registers (stage)               0 left 0 right 1 left 1 right
=============================== ====== ====== ====== ======
product_sum (multiplier)        +39.5  +36.9  +40.4  +46.2
base (34-bit add and hold)      +20.4  +43.5  +19.0  +30.9
edges (add and clamp)           -16.7  -7.1   +19.1  +18.9
=============================== ====== ====== ====== ======

The same logic meets timing by 19 ps for trapezoid 1, so the miss comes
from the layout of trapezoid 0's left and right edges, not from the depth of
the logic alone. Its worst path there runs from base_slope[3] through 21
cells (a ripple-like chain of OR, AO and OA cells that ABC made of the
subrow add) and ends on an AND4x2 driving 19 fF of wire to the edges
register (116 ps slew, 37 ps setup time). The ECO stage does not rebuffer a
routed net (RSZ-0074), so that last wire stays.

Weaknesses found
----------------

- The ECO stage takes its last round without router violations, not its
  best: round 2 gave -11.5 ps and TNS -12.4 ps, round 3 -14.0 ps and
  -14.9 ps.
- A scratch test of the new step on this run's clock-tree database also
  tried moving the launch group earlier (taking a balance chain buffer
  out). On the routed base variant it gained 0.7 ps on edges[56]. It is not
  part of the flow.

What is left to try: keep the edge generator's registers of one edge under
one clock gate copy and its cells close together at placement, and rebuffer
the long wires into the edges registers before routing.

The picture and report excerpts of this run's eco variant (bbe_route6.png
and bbe_route6_*.txt) come from `make top-record
TOP_RECORD_STAGE=../signoff/6_final TOP_RECORD_NAME=route6`, run in the
same clone after the recipe ended. Its summary times both corners with the
one SPEF of the signoff folder, so its FF hold figure (7.1 ps) differs from
sign-off's (+12.1 ps), whose figures stand.
