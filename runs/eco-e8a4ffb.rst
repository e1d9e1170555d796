ECO stage after the run at 9ff8f6e, and e8a4ffb
===============================================

The second ``make signoff`` at 9ff8f6e (runs/signoff-9ff8f6e.rst) was
stopped in the ECO stage's second round. Its build folder was kept, and the
ECO stage was run again on it in three scratch runs, none of them a ``make
signoff`` run. The first (eco9) ran the ECO code of
9ff8f6e and stopped at -0.9 ps. Its cause is in the edit session, and
e8a4ffb mends it. The second (eco10) ran e8a4ffb on eco9's result and met
setup. The third (eco11) ran e8a4ffb's first round on the routed base of
the run at 9ff8f6e. Every ECO session used 14 threads and the scripts of
the commit named, and was started by hand on a copy of that build folder.

Cause
-----

eco9 took the stopped run's routed first round (-3.1 ps) as its base and
ran two rounds. Its first round made the same edits as the stopped run's
second round (7 hold buffers, 1 threshold voltage swap, 16 nets) and routed
at -0.9 ps::

    ECO r1     ss    setup WNS    -0.9 TNS     -0.9  hold WNS   26.7 TNS     0.0 ps  0 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 23.7 ps  121 s
    ECO: round 2 changed no cell, so the rounds stop

In the second round's edit session repair_timing found the one endpoint at
-0.948 ps, changed no cell and ended at +0.334 ps. The clock skew edit then
saw no failing endpoint. A session that ran the same repair on that
database and read the path before and after gave:

=============================================== ========== ==========
item                                            before     after
=============================================== ========== ==========
load of _80686_/Y (AOI21x1, on the path)        4.5 fF     4.0 fF
slack of edges[52] of trapezoid 0's left edge   -0.9 ps    +1.9 ps
worst setup slack, after reading the SPEF again -0.948 ps  -0.948 ps
=============================================== ========== ==========

repair_timing leaves the nets of each move that it tries and takes back
without parasitics, so the paths read faster than they are. The same
optimism explains part of the stopped run's first round, whose edit
session estimated +0.5 ps where the routed round read -3.1 ps.

Fix
---

e8a4ffb reads the input SPEF again in the edit session after the setup
repair, after clock edits and before the figures of the session are
printed. The skew edit then sees the true slack of what sizing left.

Figures
-------

eco10 ran e8a4ffb on eco9's routed round (-0.9 ps). Its edit session kept
the endpoint at -0.9 ps after sizing and delayed its capture group::

    ECO: capture group u_feeder.u_edge_gen.u_data_gate.u_cell_clone29 delayed by clock_skew_5, endpoint u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[52]$_SDFF_PP0_/D -0.9 to 12.8 ps, launch 591.7 ps, hold 15.0 ps, latest clock 536.9 of 564.5 ps
    ECO round 1: setup WNS 0.2 TNS 0.0 ps, hold WNS 11.5 TNS 0.0 ps, 1 hold endpoints under 12 ps, 0 slew and 0 capacitance violations, port registers within 24.9 ps, 1 buffers added, 0 removed, 0 cells swapped and 0 resized, 2 nets routed again, 0 router violations (0 added), edits 431 s, routing 3102 s

Its second round (one hold buffer) was ended by the kernel for memory during
detailed routing, while a sign-off run ran beside it, so the stage kept the
first round. That round was finished (fill, extraction, GDS) as its own
variant and given to the sign-off command.

eco11 ran e8a4ffb's edit session on the routed base of the run at
9ff8f6e, the input of that run's first round, then routed and timed it. Sizing made the same changes
as the stopped run's first round. With the SPEF read again, the skew edit
saw edges[56] at -11.8 ps instead of -6.6 ps and delayed two more capture
groups (clone71 and clone72, whose endpoints the stopped run's first round
left at -2.5 ps)::

    ECO: setup by clock skew, 7 delay buffers put in
    ECO: 70 cells added, 2 removed, 150 swapped, 27 resized, 9 moved, 217 nets to route again (14 clock nets), 9 s

Its routing stopped once on DRT-1231 at bc_pair_edges[159]/D, as in both
runs at 9ff8f6e, and passed when that pin's net and the net of the second
pin from those runs (waiting_valid/SI) were routed again as well. It was
then timed by the stage's corner sessions::

    ss setup_wns -2.9037883325100626 setup_tns -4.4431125623036785 hold_wns 26.684099481187573 hold_tns 0.0 under 0 slews 0 worst_slew 0 caps 0 window 24.120674648401916
    ff setup_wns 178.4176702403416 setup_tns 0.0 hold_wns 11.514927946091733 hold_tns 0.0 under 7 slews 0 worst_slew 0 caps 0 window 24.85960917580087

The worst endpoints are candidates[219] of scanner bank 0 (-2.9 ps), which
eco9's round took by sizing (a threshold voltage swap and a pin swap),
and edges[52] (-0.9 ps), which eco10 took by delaying clone29. That
e8a4ffb's second round closes the run from here is expected, not shown.

============================== ============ ============ ============
figure                         eco9         eco10        eco11
============================== ============ ============ ============
ECO code                       9ff8f6e      e8a4ffb      e8a4ffb
input                          -3.1 ps      -0.9 ps      -33.0 ps
setup WNS at SS, routed        -0.9 ps      +0.2 ps      -2.9 ps
hold WNS at FF, routed         +12.1 ps     +11.5 ps     +11.5 ps
port registers                 24.8 ps      24.9 ps      24.9 ps
sign-off verdict               OPEN         two runs     not run
============================== ============ ============ ============

Sign-off
--------

Both sign-off runs used 8 jobs, with the lock compared. eco9's::

    OPEN  slack        35 of 36 items passed, 365 s
            fail setup/func/SS: -0.000948 ns (at least 0), u_feeder.u_edge_gen.g_trapezoid[0].u_left.base_slope[4]$_DFF_P_/QN to u_feeder.u_edge_gen.g_trapezoid[0].u_left.edges[52]$_SDFF_PP0_/D; 1 of 24908 endpoints miss
    SIGNOFF OPEN bbe (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

with clock skew 78.7 ps, power 99.33 mW and IR drop 1.43% in its figures.

eco10's run gave SIGNOFF FAIL on three checks. Each came from how the
scratch run was set up, not from the database: the slice's own sign-off
run was not yet in the build folder, so the levels check failed and the
power check counted the slices at 0 mW (70.2 mW in all), which the record
check then failed; and the slack check failed only on the pending row,
which no longer had a miss under it::

    FAIL  slack        36 of 37 items passed, 524 s
            fail pending/setup/func/SS: nothing fails under the pending row bbe:slack:setup/func/SS: remove the row
    SIGNOFF FAIL bbe (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

With the slice's run copied in and that row taken out of the scratch
checkout's pending list, those four checks ran again
(``--only slack,power,levels,record``)::

    PASS  power        4 of 4 items passed, 658 s
    PASS  slack        36 of 36 items passed, 737 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       5 of 5 items passed, 0 s
    figures: power_mw=99.328 period_ns=0.941 setup_slack_ns=0.000168 hold_slack_ns=0.011458

The other 27 checks passed in the full run, with clock skew 78.9 ps, IR
drop 1.43% and 9,291.1 um2 of cells. Split over two runs this is not a
SIGNOFF PASS. The own checks on eco10's database::

    PASS flat timing SS: setup 0.2 ps (crossing 87.4 ps), hold 26.6 ps (crossing 46.1 ps)
    PASS flat timing FF: hold 11.5 ps (crossing 12.3 ps)
    PASS clock tree SS: insertion 564.6 ps (limit 600.0), skew 85.9 ps (limit 100.0), port registers within 24.1 ps of the mean (target 25.0)
    PASS clock tree FF: skew 68.1 ps (limit 100.0), port registers within 24.9 ps of the mean (target 25.0)
    PASS SLVT share: top 8.3 %, slice 18.0 %, engine (8 slices) 14.0 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps

The scan shift and four-state simulations and the hand-off views were not
run on it.

What these runs are not
-----------------------

None of the three is a ``make signoff`` run, and no commit's ``make
signoff`` rebuilds eco10's database, because it chains rounds of two
commits. eco9 is what the stopped run would have given: its first round
made the same edits as that run's second round, from the same database.
The straight run of e8a4ffb was not made. At the pace of the machine that
ran the second attempt at 9ff8f6e it takes about 8 h, longer than a
working session: that run needed 6 h 1 min to its first round's timing,
and a second round, the finish, the top's sign-off run and the own checks
add about 2 h there. On a machine at 409689d's pace it takes about 4 h.

Open
----

- A straight ``make signoff`` of e8a4ffb, from a fresh clone.
- DRT-1231 stopped the first round's routing twice in the runs at 409689d
  and 9ff8f6e, on pins of nets that the round had not touched. The
  instances of both pins (bc_pair_edges[159] and waiting_valid) kept their
  master and place in that round. Reading the router's source, pin access
  is computed again for every instance, and the error means that a
  worker's box holds the wire's landing on the pin but none of the pin's
  access points. Why the landing is off the access points was not found.
- The flat clock skew of eco10's database at SS is 85.9 ps (own check),
  under the specification's 100 ps but over the plan's 80 ps budget. Its
  insertion is 564.6 ps against 550.3 ps at 409689d. That the ECO rounds'
  clock delay buffers account for the rise is reasoning, not a
  measurement. Sign-off's own skew figure is 78.9 ps.
