Runs
====

RTL freeze is at d8a2a16, whose RTL is that of ce54657: the slice's second
sign-off run and the top's second layout are of that RTL. Later RTL changes
carry a reason from a report, a review or a failing test. The first is
e2f9307, the second design review's fixes (review2.rst), and the top's third
layout (top-route-3) is built from it. The second is d25c5e7, which keeps
the scan list's count flags as registers (a retiming, proved equal by
k-induction), with top-signoff-2's worst setup path as its reason; the top's
fourth layout (top-route-4) is built from it. The third is ee771f0, which
takes the first beat after a core reset in the first cycle and stores no
trapezoid that covers nothing, with two failing bench tests as its reason
(reset_and_empty.rst). The slice's RTL is the same in all of them.

One row per flow run that decided something. Slack is setup at SS with the
5% derate and 30 ps uncertainty, in ps; hold is the worst hold slack over SS
and FF where the run timed it. Placed runs use ideal clocks and placement
parasitics. Overflow and DRC count are blank until a run routes. Area is
the standard-cell area over the core (utilization), macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - slice-place-1
     - c40adb7
     - bbe_slice
     - detailed placement
     - +11.8
     - 0
     -
     -
     -
     - 1,410 um2 (49.7%)
     - slice_place.rst
   * - slice-cts-trial
     - c40adb7
     - bbe_slice
     - clock tree
     - +7.3
     - 0
     - +4.7 (FF)
     -
     -
     - 54%
     - slice_place.rst
   * - slice-route-1
     - 90ac8e6
     - bbe_slice
     - GDS, extracted
     - +25.0
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 1,538 um2 (54.2%)
     - slice_route.rst
   * - slice-route-2
     - 90ac8e6
     - bbe_slice
     - GDS, sign-off OPEN (record only)
     - +21.3 (+23.4 in sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0 (0 beyond the stock markers)
     - 1,573 um2 (55.5%)
     - slice_route.rst
   * - slice-signoff
     - f1d5e5b
     - bbe_slice
     - whole sign-off run, SIGNOFF PASS
     - +23.4
     - 0
     - +9.8 (FF)
     - 0
     - 0 beyond the stock markers
     - 55.5%
     - slice_route.rst
   * - slice-route-3
     - f2a7b3a
     - bbe_slice
     - GDS, extracted (narrow core)
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,579 um2 (59.5%)
     - slice_route.rst
   * - slice-signoff-2
     - d8a2a16
     - bbe_slice
     - whole sign-off run, SIGNOFF PASS
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 59.5%
     - slice_route.rst
   * - slice-signoff-3
     - 5e0e1e3
     - bbe_slice
     - rebuilt from a clean checkout, whole sign-off run, SIGNOFF PASS
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 59.5%
     - slice_route.rst
   * - slice-signoff-4
     - a8faee6 with the locked limits of milestone 3
     - bbe_slice
     - whole sign-off run on the corrected planned size (10,000 cells) and the outline goal (2,960 um2), SIGNOFF PASS, 28 checks
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 59.5%, die 2,886.8 um2
     - slice_route.rst
   * - slice-signoff-5
     - 92d384c
     - bbe_slice
     - whole sign-off run after the scan-list change (the levels check asks for it), SIGNOFF PASS, 28 checks
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 59.5%
     - slice_route.rst
   * - top-place-1
     - 5ac4255
     - bbe
     - detailed placement
     - +12.5
     - 0
     -
     -
     -
     - 40,271 um2 incl. macros (56.7%)
     - top_place.rst
   * - top-cts-1
     - 1f91a18
     - bbe
     - clock tree
     - +3.9
     - 0
     - -67.6 (FF)
     -
     -
     - 41,406 um2 incl. macros (58.3%)
     - top_route.rst
   * - top-grt-1
     - 1f91a18
     - bbe
     - global route (detailed route stopped)
     - -92.6
     - -4,552
     - -80.3 (FF)
     - 0
     -
     - 58%
     - top_route.rst
   * - top-place-2
     - f2a7b3a
     - bbe
     - detailed placement (frozen RTL)
     - -6.6
     - -36.2
     -
     -
     -
     - 38,745 um2 incl. macros (58%)
     - top_clock.rst
   * - top-cts-2
     - d8a2a16
     - bbe
     - clock tree, repaired
     - -1.5
     - -2.1
     - +10.0 (FF)
     -
     -
     - 39,497 um2 incl. macros (58.7%)
     - top_clock.rst
   * - top-grt-2
     - d8a2a16
     - bbe
     - global route, repaired
     - -44.7
     - -214.8
     - +10.0 (FF)
     - 0
     -
     - 58.8%
     - top_route.rst
   * - top-route-2
     - d8a2a16
     - bbe
     - GDS, extracted
     - +4.6
     - 0
     - -0.9 (FF)
     - 0
     - 1 router violation
     - 39,547 um2 incl. macros (58.7%)
     - top_route.rst
   * - top-signoff-1
     - d8a2a16
     - bbe
     - whole sign-off run, unfinished at landing
     - met
     - 0
     - -2.4 (FF)
     - 0
     - not reported yet
     -
     - top_route.rst
   * - top-place-3
     - 8be942b
     - bbe
     - detailed placement (RTL of e2f9307)
     - -37.5
     - -104.4
     -
     -
     -
     - 40,888 um2 incl. macros (61%)
     - top_route.rst
   * - top-cts-3
     - 8be942b
     - bbe
     - clock tree, repaired
     - +0.1
     - 0
     - +7.4 (FF)
     -
     -
     - 41,939 um2 incl. macros (62.3%)
     - top_route.rst
   * - top-grt-3
     - 8be942b
     - bbe
     - global route, repaired (20 ps hold margin)
     - -12.5
     - -19.3
     - +20.0 (flow estimate)
     - 0
     -
     - 42,481 um2 incl. macros (63%)
     - top_route.rst
   * - top-route-3
     - 8be942b
     - bbe
     - GDS, extracted
     - -17.8
     - -182.2
     - +1.3 (FF)
     - 0
     - 1 router violation
     - 42,481 um2 incl. macros (63.1%)
     - top_route.rst
   * - top-place-4-trial
     - 3c59678 with a first scan-list version, not committed
     - bbe
     - detailed placement with the list's 16-slot count flags registered whole; the tree's repair stopped at -68 ps
     - -79.7
     - -1,854.7
     -
     -
     -
     - 61%
     - top_route.rst
   * - top-place-4
     - 0ed817b
     - bbe
     - detailed placement (RTL of d25c5e7)
     - -31.5
     - -100.0
     -
     -
     -
     - 40,890 um2 incl. macros (61%)
     - top_route.rst
   * - top-cts-4
     - 0ed817b
     - bbe
     - clock tree, repaired; 910 hold buffers
     - +0.1
     - 0
     - +3.8 (FF)
     -
     -
     - 41,540 um2 incl. macros (61.7%)
     - top_clock.rst
   * - top-grt-4
     - 0ed817b
     - bbe
     - global route, repaired (14 ps hold margin); 474 hold buffers, 17 minutes
     - -9.9
     - -20.5
     - +14.0 (flow estimate)
     - 0
     -
     - 41,613 um2 incl. macros (62%)
     - top_route.rst
   * - top-signoff-2
     - 1e2f813
     - bbe
     - whole sign-off run, SIGNOFF OPEN (every miss listed)
     - -17.8
     - -182.2
     - +3.3 (FF)
     - 0
     - 0 beyond the stock markers; 1 routing spacing violation
     -
     - top_route.rst
   * - top-route-4
     - 0ed817b
     - bbe
     - GDS, extracted (base variant); detailed route 42 minutes
     - -25.5
     - -89.5
     - -7.8 (FF)
     - 0
     - 0 router violations
     - 41,613 um2 incl. macros (61.8%)
     - top_route.rst
   * - top-signoff-3
     - 92d384c
     - bbe
     - whole sign-off run on the base variant, SIGNOFF FAIL: slack, electrical (slew), stale pending rows (size, routing, ir), levels (slice report older than the scan-list change), record
     - -25.5
     - -89.5
     - -7.8 (FF)
     - 0
     - 0 beyond the stock markers
     -
     - top_route.rst
   * - top-eco-4
     - 92d384c
     - bbe
     - ECO stage, one round: 123 buffers, 8 swaps, 13 resizes, 278 nets routed again in 33 minutes; eco variant chosen
     - +0.2
     - 0
     - +10.2 (FF)
     - 0
     - 0 router violations
     -
     - top_route.rst
   * - top-signoff-4
     - 92d384c
     - bbe
     - whole sign-off run on the eco variant with --record, SIGNOFF FAIL: electrical open (8 slew pins at SS) and levels, which read the slice's report while slice-signoff-5 was starting; levels alone passed after
     - +0.2
     - 0
     - +10.2 (FF)
     - 0
     - 0 beyond the stock markers
     -
     - top_route.rst
   * - top-signoff-5
     - bf38cbc
     - bbe
     - whole sign-off run on the eco variant, 28 passed; electrical open (8 slew pins at SS); record failed on power_mw (99.8 against the 70.7 that top-signoff-4 wrote without the slices' power), renewed by a power-only run with --record
     - +0.2
     - 0
     - +10.2 (FF)
     - 0
     - 0 beyond the stock markers
     -
     - top_route.rst
   * - top-eco-5
     - 76411ed
     - bbe
     - ECO stage, second version, from top-route-4's base: two rounds, 155 buffers, 10 clock delay buffers taken out of the beat groups' balance chains, 8 drivers sized up for slew, 368 nets routed again; port registers within 16.4 ps (SS) and 17.0 ps (FF); eco variant chosen
     - +1.0
     - 0
     - +12.0 (FF)
     - 0
     - 0 router violations
     -
     - top_route.rst
   * - top-signoff-6
     - 76411ed
     - bbe
     - whole sign-off run on top-eco-5 at -j 6, stopped after 12 minutes for memory; the 12 groups that ended passed, except electrical, which asked for the slew pending row to go
     - +1.0
     - 0
     - +12.0 (FF)
     -
     -
     -
     - top_route.rst
   * - release-1.0 (slice)
     - c0f3c9a
     - bbe_slice
     - make signoff from a clean checkout (NUM_CORES=14): GDS and two whole sign-off runs, both SIGNOFF PASS (28 checks with the lock compared); signoff run --release SIGNOFF PASS
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2 (59.5%)
     - release-1.0.rst
   * - release-1.0 (top)
     - c0f3c9a
     - bbe
     - make signoff from a clean checkout (NUM_CORES=14): every stage as top-route-4 and top-eco-5, SIGNOFF PASS with 30 checks, every own script passed; signoff run --release SIGNOFF PASS
     - +1.0
     - 0
     - +12.0 (FF)
     - 0
     - 0 beyond the stock markers
     - 9,142 um2 standard cells (61.8% with macros)
     - release-1.0.rst
   * - release-1.0.1 attempt (slice)
     - 88b2569
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14): GDS and the whole sign-off run, SIGNOFF PASS (28 checks with the lock compared), figures equal release-1.0's
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2 (59.5%)
     - release-1.0.1.rst
   * - release-1.0.1 attempt (top)
     - 88b2569
     - bbe
     - the same run, stopped by make signoff-stop in the ECO stage's first round after 4 h 18 min; every stage to the routed database and the round's edits as in release-1.0; not signed off in this run
     - -25.5 (base, routed)
     - -89.5
     - -7.8 (FF, base)
     - 0
     - 0 router violations
     -
     - release-1.0.1.rst
   * - signoff-ee771f0 (slice)
     - ee771f0
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14), stopped in the top's placement: the slice's sign-off run failed only its record check, on the two new bench figures
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2
     - signoff-5c532ac.rst
   * - signoff-5c532ac (slice)
     - 5c532ac
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14): GDS and the whole sign-off run, SIGNOFF PASS (28 checks with the lock compared)
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2
     - signoff-5c532ac.rst
   * - signoff-5c532ac (top)
     - 5c532ac
     - bbe
     - the same run: placed at -152.4 ps, -62.7 ps after the tree, -48.1 ps after global route, routed base -35.4 ps; stopped by make signoff-stop in the ECO stage's first round after 4 h 19 min
     - -35.4 (base, routed)
     - -175.5
     - +3.2 (FF, base)
     - 0
     - 0 router violations
     -
     - signoff-5c532ac.rst
   * - signoff-f0fa24b (slice)
     - f0fa24b
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14), straight through: SIGNOFF PASS (28 checks with the lock compared)
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2
     - signoff-f0fa24b.rst
   * - signoff-f0fa24b (top)
     - f0fa24b
     - bbe
     - the same run, straight through: reset split, placed -98.5, -11.0 after the tree, -47.0 after global route, routed base -33.0, ECO rounds -13.9, -11.2, -12.1; sign-off run SIGNOFF FAIL on setup alone (4 endpoints of the edge generator), not signed off
     - -12.1
     - -16.5
     - +12.1 (FF)
     - 0
     - 0 router violations
     - 9,292 um2
     - signoff-f0fa24b.rst
   * - signoff-409689d (slice)
     - 409689d
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14), straight through: SIGNOFF PASS (28 checks with the lock compared), the same figures as at f0fa24b
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2
     - signoff-409689d.rst
   * - signoff-409689d (top)
     - 409689d
     - bbe
     - the same run, straight through: up to the routed base the same as at f0fa24b (-33.0); ECO rounds with capture clock delay -14.2, -11.5, -14.0; sign-off run SIGNOFF FAIL on setup alone (2 endpoints of the edge generator), not signed off
     - -14.0
     - -14.9
     - +12.1 (FF)
     - 0
     - 0 router violations
     - 9,292 um2
     - signoff-409689d.rst
   * - signoff-9ff8f6e (slice)
     - 9ff8f6e
     - bbe_slice
     - make signoff from a fresh clone (NUM_CORES=14), second attempt: SIGNOFF PASS (28 checks with the lock compared), the same figures as at 409689d
     - +20.5
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock markers
     - 1,561 um2
     - signoff-9ff8f6e.rst
   * - signoff-9ff8f6e (top)
     - 9ff8f6e
     - bbe
     - the same run: the routed base equals 409689d's; ECO round 1 with register clock delay -3.1 routed (TNS -11.4, hold +11.5 at FF); stopped in round 2 on a machine about half as fast; the first attempt ended with its machine in the same round
     - -33.0 (base)
     - -568.8
     - +1.7 (FF)
     - 0
     - 0 router violations
     - 9,543 um2 (base, the flow's figure)
     - signoff-9ff8f6e.rst
   * - eco9
     - 9ff8f6e
     - bbe
     - ECO stage continued by hand from signoff-9ff8f6e's routed first round: one round (7 hold buffers) routed, the next changed no cell; its sign-off run SIGNOFF OPEN, open only on setup
     - -0.9
     - -0.9
     - +12.1 (FF)
     - 0
     - 0 router violations
     - 9,291 um2 (sign-off's figure)
     - eco-e8a4ffb.rst
   * - eco10
     - e8a4ffb
     - bbe
     - one ECO round on eco9's result: a capture group delayed, routed; round 2 ended by the kernel for memory; its full sign-off run failed only slack (on the stale pending row), levels and record (no slice run in the scratch folder), and those four passed in a rerun; every own check passed
     - +0.2
     - 0
     - +11.5 (FF)
     - 0
     - 0 router violations
     - 9,291 um2 (sign-off's figure)
     - eco-e8a4ffb.rst
   * - eco11
     - e8a4ffb
     - bbe
     - the first round's edits on signoff-9ff8f6e's routed base (70 cells added, 7 clock delay buffers), routed once DRT-1231 nets were drawn again, timed; not finished or signed off
     - -2.9
     - -4.4
     - +11.5 (FF)
     - 0
     - 0 router violations
     - 
     - eco-e8a4ffb.rst
   * - top-place-1-dp-fail
     - 5ac4255
     - bbe
     - global placement
     -
     -
     -
     -
     -
     -
     - top_place.rst

Other records: the first synthesis and the sizing parameter (sizing.rst), the
scanner's row cost on the review's bars tile and the register list
(scan_cost.rst), and the second review's tests, fixes and their placed timing
(review2.rst: -317.1 ps placed for the first working fixes, -34.5 ps for
e2f9307).
