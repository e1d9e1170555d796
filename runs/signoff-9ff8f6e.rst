Make signoff at 9ff8f6e
=======================

9ff8f6e changes the top's ECO stage only. Two straight ``make signoff``
runs of it were started from fresh clones, and neither reached the top's
sign-off run: the first ended with its machine during the ECO stage's first
round, and the second, on a machine about half as fast, was stopped in the
second round because the working session would have ended before the run.
Every figure that they reached equals the run at 409689d. The top's setup
miss of 409689d (-14.0 ps) therefore still stands in signoff/pending, and
the design is not signed off.

Cause
-----

The worst path of the routed base variant runs from base_slope[3] of
trapezoid 0's left edge to edges[56], through the subrow add and clamp. Its
launch register is clocked by clock gate copy clone13 on the leaf
clock_spine_1_0 (column 2 of the spine), and its capture register by copy
clone47 on clock_spine_1_1 (column 3). The edge generator's registers span
about 100 um in x, so one edge's registers land on two column leaves. A
timing session on the routed base of 409689d at SS gave:

=================================== ==========
item                                figure
=================================== ==========
launch clock (base_slope[3])        526 ps
capture clock (edges[56])           451 ps
clock reconvergence credit          37 ps
=================================== ==========

The two clock paths part at clock_spine_1, so about 200 ps of each is not
shared. The penalty is about 16 ps of nominal skew and about 19 ps of the
5% derate on that unshared part.

The capture-clock step of 409689d delays a failing endpoint's capture
group by a delay buffer ahead of the group's clock driver. It refused
clone47 in every round, because the same gate copy clocks base registers
whose paths into other edges registers had -6.1 ps.

Fix
---

flow/bbe/eco_clock.tcl, in the edit session of each ECO round:

- A failing setup endpoint first tries its capture group, as before.
- If its group is refused or not enough, the register alone gets up to
  ECO_SKEW_BUFFERS (3) delay buffers (BUFx4f) ahead of its own clock pin,
  one at a time.
- A buffer is kept only if the endpoint gains, the register's launched
  paths keep ECO_SKEW_MARGIN (10 ps), hold stays at 0 or above, and the
  register's clock stays within ECO_SKEW_LATE (15 ps) of the latest top
  flop's. Buffers stop once the endpoint reaches the margin.

flow/lib/eco.tcl now keeps the best round rather than the last: a round
replaces the best if it has no more slew and capacitance violations, a port
register window no wider than the best's or 25 ps, hold at 0 or above (or
no worse than the best's) and a larger worst setup slack. At 409689d the
rounds gave -14.2, -11.5 and -14.0 ps, and the last was kept.

Trials on the routed base of 409689d
------------------------------------

Two scratch runs of the ECO stage ran on the routed base of 409689d,
outside any ``make signoff`` run:

- eco7, with the register's clock held at or below the latest top flop:
  edges[56] took one buffer, -6.6 to +5.4 ps estimated. The second was
  refused because it would bring the clock to 560.3 ps against 550.2. This
  led to ECO_SKEW_LATE.
- eco8, the code of 9ff8f6e: the edit session's lines equal those of both
  attempts below. Its routing was ended by the kernel for memory (27 GB)
  while the first attempt's detailed routing ran beside it, so it gave no
  routed figures.

The attempts
------------

Both ran ``make signoff NUM_CORES=14`` from a fresh clone at 9ff8f6e,
beside the locked limits, with an empty build folder, under ``env -i`` with
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only and an empty HOME, with
nothing done by hand.

1. The first started at 02:46:55 UTC. Its ECO stage had made the first
   round's edits and was routing them when the machine was shut down,
   between 05:06 and 05:20 UTC. Its logs went with the machine. The
   figures noted while it ran (the ECO base lines and the first round's
   totals of 65 cells added, 207 nets and 10 clock nets) equal those
   below.
2. The second started at 05:32:36 UTC on a new machine (15 cores of an
   Intel Xeon at 2.0 GHz, 47 GB). A `.ci/run` of 9ff8f6e ran beside it
   from 05:34 to 05:56 (12 passed, 0 failed, in 21 min 56 s). It was ended
   by ``make signoff-stop`` at 11:48 UTC, in the ECO stage's second round,
   because the session's landing time had come.

=============================================== ============ ============
step                                            409689d      attempt 2
=============================================== ============ ============
start                                           20:27:59     05:32:36
slice GDS and views                             0:34:58      0:52:55
slice sign-off run (SIGNOFF PASS)               0:39:00      0:58:22
top synthesis                                   0:38:58      0:58:36
top placement                                   0:51:22      1:25:57
top clock tree                                  1:05:17      1:55:50
top global route                                1:29:03      2:47:51
top detailed route, 0 violations                1:58:07      3:54:31
ECO stage, base timing                          --           3:58:32
ECO stage, first round's edits                  --           4:04:26
ECO stage, three rounds                         3:39:18      --
ECO stage, first round timed                    --           6:01:01
stopped                                         --           6:15:38
end of the recipe                               4:05:51      --
=============================================== ============ ============

Times are from the start (h:mm:ss), 409689d's from its record and the
second attempt's from its logs' file times. Each step of the top from
placement to detailed routing took 2.1 to 2.3 times as long as at 409689d
(detailed route 67 min against 29, the timing repair at global route 39 min
of the 52), so the remaining steps would have ended after the session.

Figures reached
---------------

The slice's sign-off run, with the lock compared::

    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +20.5 ps at SS, hold +13.1 ps at FF, 3.640 mW, 2,886.8 um2 and
8 cycles a row on every bench tile, as at 409689d. The top reached -98.48
ps (TNS -366.87) placed and -46.98 ps (TNS -750.18) at global route, and
its detailed route ended with 0 violations. The ECO stage's base lines::

    ECO base   ss    setup WNS   -33.0 TNS   -568.8  hold WNS   24.8 TNS     0.0 ps  0 hold endpoints under 12 ps  27 slew violations, worst 358 ps  0 capacitance violations  port registers within 30.4 ps  105 s
    ECO base   ff    setup WNS   178.0 TNS      0.0  hold WNS    1.7 TNS     0.0 ps  50 hold endpoints under 12 ps  12 slew violations, worst 348 ps  0 capacitance violations  port registers within 27.7 ps  104 s

The first round's clock steps and totals::

    ECO: capture group u_feeder.u_scanner.g_bank\[0\].u_bank.u_gate.u_cell not delayed, endpoint u_feeder.u_scanner.g_bank[0].u_bank.few$_DFF_P_/D -7.7 to 7.3 ps, launch 0.3 ps, hold 11.2 ps, latest clock 519.0 of 550.2 ps
    ECO: register u_feeder.u_scanner.g_bank[0].u_bank.few$_DFF_P_ delayed by 2 buffers, endpoint -7.7 to 19.3 ps, clock at 539.5 of 565.2 ps
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone47 not delayed, endpoint u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[56]$_SDFF_PP0_/D -6.5 to 8.5 ps, launch -6.1 ps, hold 6.8 ps, latest clock 539.5 of 550.2 ps
    ECO: register u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[56]$_SDFF_PP0_ delayed by 2 buffers, endpoint -6.6 to 20.4 ps, clock at 560.3 of 565.2 ps
    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone67 delayed by clock_skew_4, endpoint u_feeder.u_edge_gen.g_trapezoid[0].u_right.edges[50]$_SDFF_PP0_/D -3.1 to 11.8 ps, launch 13.4 ps, hold 5.2 ps, latest clock 504.7 of 550.2 ps
    ECO: setup by clock skew, 5 delay buffers put in
    ECO edited, changed nets without parasitics: setup WNS 0.5 TNS 0.0  hold WNS 12.0 ps  12 slew violations
    ECO: 65 cells added, 2 removed, 150 swapped, 27 resized, 9 moved, 207 nets to route again (10 clock nets), 12 s

The first round's routing took three attempts, 114 min in all, as at
409689d: DRT-1231 stopped the first on bc_pair_edges[159]/D and the second
on waiting_valid/SI, nets that the round had not touched. The routed and
extracted round, timed by the ECO stage::

    ECO r1     ss    setup WNS    -3.1 TNS    -11.4  hold WNS   26.7 TNS     0.0 ps  0 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 24.1 ps  124 s
    ECO r1     ff    setup WNS   178.2 TNS      0.0  hold WNS   11.5 TNS     0.0 ps  7 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 24.8 ps  76 s

So the first round gave -3.1 ps against -14.2 ps in 409689d's first round,
and the edit estimate of +0.5 ps was 3.6 ps optimistic. The worst
endpoint of the round was not read before the stop.

Not reached, and not judged in either attempt: the later rounds, the eco variant, the top's sign-off run,
the own checks, the scan shift and four-state simulations and the hand-off
views.

Open
----

- The fix's first round reached -3.1 ps routed, still a miss. The next
  straight run is needed, on a machine that runs the flow at the pace of
  409689d (about 4 h 6 min); on this attempt's machine it would not fit in
  a working session.
- Delaying edges[56] by two buffers puts its clock at 560.3 ps at SS in the
  edit session, 10 ps after the latest top flop before the edit. The flat
  clock check's insertion (550.3 ps at 409689d, limit 600) and skew (71.5
  ps, limit 100) are expected to rise by about that much, which would pass
  the specification's limits but exceed the plan's 80 ps skew budget. This
  is reasoning from the edit figures, not a measurement.
- The first round's routing took three attempts at 409689d (DRT-1231 on
  pins of nets that the round had not touched), 52 of the stage's 101
  minutes, and again here (114 min).
