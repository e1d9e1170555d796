Own checks
==========

Fourth top layout, second ECO version
-------------------------------------

make own-checks NUM_CORES=2 ran at 76411ed (12 minutes) on sign-off's
netlist and SPEF of top-eco-5 (written by top-signoff-6 before that run was
stopped) and the routed slice of slice-signoff-5:

=================== ============================================================= ========
check               result                                                        verdict
=================== ============================================================= ========
flat timing SS      setup +1.0 ps, hold +28.7 ps                                  PASS
flat timing FF      hold +12.0 ps                                                 PASS
clock tree SS       insertion 557.7 ps with the 5% derate, skew 64.5 ps, port     PASS
                    registers within 16.4 ps of the top flops' mean
clock tree FF       skew 55.8 ps, port registers within 17.0 ps                   PASS
SLVT share          top 9.2%, slice 18.0%, engine 14.4%                           PASS
slice utilization   59.5%                                                         PASS
channel width       9.65 and 10.22 um                                             PASS
register file       550.9 um2, worst read port R2 at +77.0 ps                     PASS
=================== ============================================================= ========

::

    PASS flat timing SS: setup 1.0 ps (crossing 105.2 ps), hold 28.7 ps (crossing 46.1 ps)
    PASS flat timing FF: hold 12.0 ps (crossing 13.6 ps)
    PASS clock tree SS: insertion 557.7 ps (limit 600.0), skew 64.5 ps (limit 100.0), port registers within 16.4 ps of the mean (target 25.0)
    PASS clock tree FF: skew 55.8 ps (limit 100.0), port registers within 17.0 ps of the mean (target 25.0)
    PASS SLVT share: top 9.2 %, slice 18.0 %, engine (8 slices) 14.4 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps

The port registers farthest from the mean are now the beat registers at
FF, 17.0 ps late, and cov_data output registers at SS, 16.4 ps early.

On the same database and commit, make scan-shift (SCAN_TOP_ODB set to the
eco variant) passed all twelve chains (1,536 flops in each slice chain,
3,381 inverted in chains 8 to 10, 373 inverted in chain 11, 6,826 shift
cycles at 10 ns, 0 of 12 failed), and make xcheck passed. Each bad case
failed as it must:

::

    chain 9: expected out after 3381 cycles, inverted, no delay up to 6762 matches
    scan shift failed on the broken chain, as it must
    xcheck failed on the missing reset, as it must
    FAIL flat timing SS: setup -939.0 ps (crossing -769.1 ps), hold 28.7 ps (crossing 46.1 ps)
    FAIL clock tree SS: insertion 1593.4 ps (limit 600.0), skew 184.3 ps (limit 100.0), port registers within 34.2 ps of the mean (target 25.0)
    FAIL SLVT share: top 75.0 %, slice 75.0 %, engine (0 slices) 75.0 % (limit 32.0 %)
    FAIL slice utilization: 0.9 % (target 58 %, band 55 to 61 %)
    FAIL channel width: 12.81 12.81 12.81 16.81 12.81 12.81 12.81 um (limit 12.0 um)
    FAIL register file: 550.9 um2, worst setup slack at SS R0 -624.5, R1 -833.3, R2 -858.0, R3 -756.8, R4 -782.8, R5 -739.3 ps
    the hand-off check failed on both bad cases, as it must

make handoff wrote the views from the eco variant and sign-off's SPEF, and
make handoff-check passed every line: outline, 393 pins with their layers,
sides and directions, supply pins (15 on M8 and 38 on M9 a net),
obstructions on M1 to M7, both mode SDCs, and the models' port timing
against flat timing, largest deviation -6.7 ps at SS and -9.4 ps at FF
(cov_data[10], clock to output) against 10 ps. The check also notes that
the models' single clock-to-output figure lies up to 151.9 ps (SS) and
104.7 ps (FF) after the design's early arrival, which the integration notes
list.

Fourth top layout
-----------------

The project's own scripts (make own-checks) ran at 92d384c, first on the
base variant's sign-off outputs (top-signoff-3) and, for flat timing and the
clock tree, again on the eco variant's (top-signoff-4), with the routed
slice of slice-signoff-5:

=================== ============================================================= ========
check               result                                                        verdict
=================== ============================================================= ========
flat timing SS      eco: setup +0.2 ps, hold +29.0 ps (base: setup -25.5 ps)      PASS
flat timing FF      eco: hold +10.2 ps (base: -8.6 ps)                            PASS
clock tree SS       insertion 557.9 ps with the 5% derate, skew 64.7 ps, port     PASS
                    registers within 24.8 ps of the top flops' mean
clock tree FF       skew 56.1 ps, port registers within 27.0 ps (limit 25)        FAIL
SLVT share          top 9.2%, slice 18.0%, engine 14.5%                           PASS
slice utilization   59.5%                                                         PASS
channel width       9.65 and 10.22 um                                             PASS
register file       550.9 um2, worst read port R2 at +77.0 ps                     PASS
=================== ============================================================= ========

The farthest port registers at both corners are the loader's trap_data
registers u_feeder.u_loader.beat[*] by the west edge. The register groups
are balanced at SS, and at FF this group sits 27.0 ps from the mean; it
stands in signoff/pending. The ECO round touched no clock net, so the clock
figures of both variants differ only by the extraction (558.4 ps and 25.0 ps
on the base).

make own-checks-bad ran this session and every check failed on its bad
input, as it must (flat timing setup -957.8 ps on a 1 ps clock, insertion
1782.9 ps on a slow clock, SLVT 75%, utilization 0.9%, channels 16.81 um,
register file on a 1 ps clock).

The scan shift simulation (make scan-shift) ran on the eco variant's final
database, whose chains 8 to 10 are stitched by clock group, with the routed
slice:

::

    chain 8: 3381 flops, out after 3381 cycles, inverted
    chain 9: 3381 flops, out after 3381 cycles, inverted
    chain 10: 3381 flops, out after 3381 cycles, inverted
    chain 11: 373 flops, out after 373 cycles, inverted
    6826 shift cycles at 10 ns, 0 of 12 chains failed
    SCAN SHIFT PASS

make scan-shift-bad failed on its broken link, as it must (chain 9:
expected out after 3381 cycles). The four-state simulation (make xcheck)
passed (422 clk_core and 40 clk_cfg cycles, 128 beats, 0 failures), and make
xcheck-bad failed on the missing reset of cov_last, as it must.

Third top layout
----------------

The project's own scripts (make own-checks, scripts/) ran on the routed slice
and the routed top of top-route-3 (8be942b, RTL of e2f9307), reading
sign-off's exported netlists and its SS and FF SPEF from the whole run
top-signoff-2:

::

    FAIL flat timing SS: setup -17.8 ps (crossing 98.1 ps), hold 15.9 ps (crossing 51.6 ps)
    PASS flat timing FF: hold 3.3 ps (crossing 21.1 ps)
    FAIL clock tree SS: insertion 624.0 ps (limit 600.0), skew 61.3 ps (limit 100.0), port registers within 21.3 ps of the mean (target 25.0)
    PASS clock tree FF: skew 50.4 ps (limit 100.0), port registers within 18.9 ps of the mean (target 25.0)
    PASS SLVT share: top 7.0 %, slice 18.0 %, engine (8 slices) 13.1 % (limit 32.0 %)
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps

The flat setup miss is the scanner path that sign-off's slack check reports
(u_feeder.u_scanner.u_list.candidate[5] to a bank's candidates register).
The insertion figure counts the 5% derate, and its latest flop is a loader
row-table entry. Both stand in signoff/pending. The bad inputs of each check
(make own-checks-bad) were run in earlier sessions and were not run again.

The scan shift simulation (make scan-shift) ran on the top after its tree
(4_cts.odb of top-cts-3, with the scan_out port buffers) and the routed slice:

::

    chain 0: 1536 flops, out after 1536 cycles
    chain 8: 3377 flops, out after 3377 cycles, inverted
    chain 10: 3376 flops, out after 3376 cycles
    chain 11: 373 flops, out after 373 cycles, inverted
    6818 shift cycles at 10 ns, 0 of 12 chains failed
    SCAN SHIFT PASS

make scan-shift-bad failed on its broken link, as it must (chain 9: expected
out after 3377 cycles). The four-state simulation (make xcheck) passed
(422 clk_core and 40 clk_cfg cycles, 128 beats, 0 failures) and make
xcheck-bad failed on the missing reset of cov_last.
