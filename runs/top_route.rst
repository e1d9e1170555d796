Top clock tree and routing
==========================

The top was taken from its placed database (make top-place, 3_place.odb of
the placement recorded in top_place.rst) through its own clock tree, global
and detailed routing, fill and the GDS. The slice stood in as the abstract and
Liberty written from its placed database, with an ideal clock. The slice's
views from its routed database appeared while the top was being routed, so
the tree was built once more on them as a trial (below), but the routed top
still rests on the placed-slice views.

Clock tree
----------

flow/bbe/clock.tcl builds the trunk by hand and leaves the rest to the tree
builder. It takes the slice and SRAM clock pins off clk_core, runs a trunk of
three BUFx16f from the corner pin north along the west edge and east along the
band's north side (y = 91.0 um, halfway between the SRAMs and the slices) to
the middle of the slice row (x = 218.3 um), and hangs all 1,729 top sinks
(1,582 flops and 147 clock gates) on one tap there. The trunk nets are marked
special while clock_tree_synthesis runs, because the builder then walks
through them without buffering them again and still balances the gated
branches under the tap against the free flops. With -clk_nets it does
neither (first trial: the gated nets got no tree, and its long-wire repair put
191 buffers into the trunk).

::

    [INFO FLW-0920] Clock trunk to x 218.3 y 91.0, 1729 top sinks; 8 slice and 9 SRAM pins wait for the tree.
    [INFO CTS-0011]  Clock net "clock_top_out" for macros has 147 sinks.
    [INFO CTS-0011]  Clock net "clock_top_out_regs" for registers has 1582 sinks.
    [INFO CTS-0102]  Path depth 6 - 6
    [INFO CTS-0036]  inserted 56 delay buffers

flow/bbe/clock_repair.tcl then gives the slice pins a binary tree of BUFx16f
from the trunk's end (one buffer at the middle of the pins it feeds) and adds
delay buffers at its root until the slice pins lead the top's mean flop
arrival by the slice's own insertion (SLICE_CLOCK_LATENCY). For the placed
views that figure is 0, which took 15 delay buffers:

::

    [INFO FLW-0921] Slice pins at 625.5 ps at SS after 15 delay buffers, top flops at 622.5 ps.

Each SRAM is then hung on the free tree (never below a clock gate) ahead of
the flops that drive and take its pins, and the SDC is read again before
repair, since the port budgets follow the tree.

Clock figures after the tree, with the clock wire estimated as M5
(runs/bbe_cts_clock.txt, latest arrival at SS, earliest at FF, with the SDC's
derates):

========================= ================ ================ ===========
sinks                     SS min/mean/max  FF min/mean/max  budget
========================= ================ ================ ===========
top flops, clk_core       583 / 631 / 714  333 / 360 / 431  360 at SS
slice clock pins          630 / 631 / 632  367 / 368 / 369
trap\_ and cov\_ flops    627 / 650 / 676  359 / 376 / 402  mean +-25
========================= ================ ================ ===========

The top misses its insertion budget by about 270 ps and its skew budget at
both corners (131 ps at SS, 98 ps at FF among the top's flops). The causes,
from the clock paths in runs/bbe_cts_timing.txt:

- The trunk costs 137 ps at SS to the tap (three BUFx16f over 305 um of M5
  and the tap buffer).
- The register tree under the tap is seven levels deep (path depth 6 plus the
  register root), and the builder put six delay buffers (27 ps each) ahead of
  it to match the gated branches, whose clock gates sit behind a three-level
  tree of their own.
- The builder balances at SS. The free flops' tree is long wire from the
  middle to both ends of the band, while the gated branches are mostly cells
  and delay buffers, so at FF the gated flops come out up to 90 ps ahead of
  the free ones. This is the case that the floorplan notes warn of, inside the
  top's own tree.
- The port flops spread 49 ps at SS and 43 ps at FF, so they miss the 25 ps
  window by 1 to 3 ps.

SRAM taps
---------

The placed paths decide the advance. The worst placed setup path is the read
of g_pair[0].g_bank[0] into the scanner (+12.5 ps), and the worst path into a
trapezoid SRAM is the loader's ce_in (+53.3 ps). An early SRAM clock gives the
read paths its advance and takes it from the input paths, so a trapezoid SRAM
leads its flops by 15 ps at FF (about 28 ps at SS), which leaves both sides
near +25 ps. The output SRAMs have over 400 ps of setup slack on both sides
and missed hold by 11.5 ps at FF before the tree, so they lead by the planned
50 ps.

In the run, the SRAM pin went straight onto the chosen node's net, and the
wire to it and its 25 fF made the trapezoid SRAMs 20 to 40 ps late instead
(for example g_pair[1].g_bank[0] at 425 ps at FF against its flops' 361 ps),
while planes 2 to 4 found no node near their target and came 50 to 60 ps
early. The script now puts a BUFx16f at each SRAM clock pin, chooses the
latest node that leads the target by at least that buffer, and adds buffers
until the pin is within 10 ps. On the trial database every SRAM then landed
within 6 ps of its target:

::

    [INFO FLW-0922] u_feeder.g_pair\[0\].g_bank\[0\].u_sram.u_macro at 349.4 ps at FF (target 344.1 ps) from clkbuf_3_3_0_clock_top_out_regs and 1 buffers.
    [INFO FLW-0922] u_out_buffer.g_plane\[0\].u_sram.u_macro at 325.0 ps at FF (target 325.8 ps) from delaybuf_13_clk_core and 1 buffers.

Timing after the tree
---------------------

Repair after the tree (setup, then hold with a 10 ps margin) took 17 minutes:

::

    [INFO RSZ-0094] Found 922 endpoints with setup violations.
    [INFO RSZ-0051] Resized 349 instances: 82 up, 0 up match, 0 down, 267 VT
    [INFO RSZ-0046] Found 4757 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1297 hold buffers.

The setup misses before repair were the loader's clock-gate enables (-145 ps;
the gates' clock arrives a gated subtree ahead of the flops that drive ENA)
and the scanner's SRAM reads. Most hold misses are scan paths (QN to SI) from
a gated flop into a free one, that is the FF skew above.

Routing
-------

Global routing converged with no overflow after two extra iterations, against
1,866 in global placement's estimate. The slices leave the top only M7 over
half of the die, which shows as the low use of M5 and M7:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1047209        309400           29.55%             0 /  0 /  0
    M3             1364477        239154           17.53%             0 /  0 /  0
    M4             1044460        225838           21.62%             0 /  0 /  0
    M5             1101708         48089            4.36%             0 /  0 /  0
    M6              830764        147430           17.75%             0 /  0 /  0
    M7              784776          1057            0.13%             0 /  0 /  0
    Total          6173394        970968           15.73%             0 /  0 /  0

The first routing run repaired timing on global-route parasitics. Setup
repair left one clock-gate enable at -45 ps (u_out_buffer.u_beat_gate), and
hold repair found 1,402 endpoints (-80 ps, -10.1 ns) and inserted about 20
buffers a minute, which would have taken most of an hour. We stopped it and
routed with SKIP_INCREMENTAL_REPAIR=1 on the command line, so the routed
database carries the hold misses that the tree left. The committed settings
keep the repair.

Antenna repair after global routing then ran for over ten minutes on one
thread without a line of output. The kit's technology LEF has no antenna
rules, and the slice's run of the same step found nothing in seconds, so the
ROUTING settings now skip antenna repair after global and detailed routing.
The routing was started once more from the tree's database.

Global routing gave no overflow again (15.7% of the resources used), and
detailed routing started at 03:35 on 60,465 instances with 16.8 GB. Its
0th iteration passed half of the die with 6,604 violations after twenty
minutes, which is usual for a first pass, and it was still running when this
record was written, with the fill, final
report, GDS and report excerpts (runs/bbe_route_*.txt, runs/bbe_route.png)
queued behind it.

Tree on the routed slice's views
--------------------------------

The slice's views from its routed database (written at the time the top's
routing started) carry its own insertion, 170 ps at SS and 84 ps at FF as the
mean over its flops (161 to 179 ps at SS). On those views the placed-slice
balance is wrong by exactly that amount: global routing's worst setup path
was slice 7's scan_out into its port (-92.6 ps), launched 170 ps late.
SLICE_CLOCK_LATENCY is now 170, and the tree step was run again on the same
placement as a trial in a scratch work area with the new SRAM taps
(runs/bbe_cts_trial_*.txt):

::

    [INFO FLW-0921] Slice pins at 446.3 ps at SS after 6 delay buffers, top flops at 622.5 ps.
    [INFO RSZ-0032] Inserted 1465 hold buffers.

========================= ================ ================ ===========
sinks                     SS min/mean/max  FF min/mean/max  budget
========================= ================ ================ ===========
top flops, clk_core       583 / 631 / 683  334 / 360 / 411  360 at SS
slice clock pins          447 / 448 / 449  267 / 268 / 269
slice flops (pins + own)  about 618        about 352
trap\_ and cov\_ flops    627 / 652 / 674  360 / 375 / 402  mean +-25
========================= ================ ================ ===========

The slice and the top now meet at their means at both corners (within 13 ps
at SS and 8 ps at FF), and the port flops lie within 24.9 ps of their mean at
SS and 26.3 ps at FF. The top's own flops still spread 100 ps at SS and 78 ps
at FF, and the insertion is 631 ps at SS before the derate. After repair the
trial had setup -49.6 ps (slice 7's scan_in from its port, then slice 0, the
beat gate's enable at -15.9 ps) and hold -59.9 ps at FF on scan paths.

Figures by stage
----------------

Slack in ps, setup at SS and hold at SS / FF, with 30 ps setup and 8 ps hold
uncertainty and the 5% derates. Placement and tree use placement parasitics
(clock wire as M5 from the tree on), global routing its own estimate. Area is
standard cells with macros over the core.

================================ ======= ========= =============== ======== ===== ======================
stage                            WNS     TNS       hold            overflow DRC   area
================================ ======= ========= =============== ======== ===== ======================
placed (top_place.rst)           +12.5   0                         1,866 *        40,271 um2 (56.7%)
tree, placed-slice views         +3.9    0         -33.3 / -67.6                  41,406 um2 (58.3%)
global route, routed-slice views -92.6   -4,552    - / -80.3       0              41,406 um2 (58%)
tree trial, routed-slice views   -49.6   -109      -8.7 / -59.9                   41,304 um2 (58.2%)
================================ ======= ========= =============== ======== ===== ======================

\* global placement's routability estimate (GPL-0041), not a routed figure.

Open
----

- Detailed routing, fill, the final report and the GDS of this run were not
  finished when this record was written, and its DRC count is open.
- The routed database is built on the placed-slice balance
  (SLICE_CLOCK_LATENCY 0), the first SRAM taps and no repair at global route.
  The top is to be rebuilt from synthesis on the routed slice's views, which
  ORFS does by itself once the views are newer than the top's results.
- The tree misses its budgets: insertion 631 ps at SS against 360, the top's
  own skew 100 ps at SS and 78 ps at FF against 80, and hold at FF on scan
  paths from gated into free flops. A shallower register tree under the tap
  and a balance of the gated branches that holds at FF as well as SS are the
  next steps.
- The loader's and the output beat's clock-gate enables miss setup by up to
  45 ps, since a gate's clock leads its flops by the gated subtree.
- The whole sign-off run was not started.

Second run, frozen RTL
----------------------

The frozen RTL (d8a2a16) was taken from synthesis on the narrow slice's
final views: placement at -6.6 ps, the second clock tree (top_clock.rst),
then global and detailed routing with 10 threads.

::

    [INFO RSZ-0032] Inserted 4791 hold buffers.            (after the tree)
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5818719        923688           15.87%             0 /  0 /  0
        final |  ...  |  -44.718 |   ...   |     -214.8 |      6 | u_out_buffer.u_beat_gate.u_cell_clone2/ENA
    [INFO DRT-0199]   Number of violations = 1.
    Took 5300 seconds: detailed_route ...

- After the tree and its repair, setup was -1.5 ps at SS and hold +10.0 ps at
  FF with placement parasitics. The tree's 1,311 balancing buffers put every
  register within a few ps of its group, so hold repair found 3,688
  endpoints, mostly scan hops between groups, and took 4,791 buffers.
- Global routing converged with no overflow. Setup repair there left six
  clock-gate enables of the cov\_ output beat at -44.7 ps. The path starts at
  cov_ready (470 ps input delay) and its port wire alone takes 100 ps
  (27.8 fF, 238 ps slew at the input buffer), since the gate's copies spread
  the enable net over the cov\_ registers. Hold repair added 565 buffers.
- Detailed routing took 88 minutes and ended with one violation after 64
  iterations. The flow's antenna check after it, which has no rules to judge
  on this kit, then ran for over 35 minutes with the routed database only in
  memory (gdb showed ant::AntennaChecker::Impl::checkAntennas). A hook now
  writes the routed database first and leaves that check out
  (flow/bbe/route_finish.tcl, b89c9de).

Open
~~~~

- The cov_ready path to the beat gate's enable misses by about 45 ps. A
  registered ready (a skid register in the output buffer) would take the port
  off that path; it is an RTL change after the freeze.
- One router violation is left.
- The final stage then ran (fill, extraction, GDS): setup +4.6 ps at SS and
  hold -0.9 ps at FF on the flow's extraction (runs/bbe_route2_summary.txt,
  runs/bbe_route2.png). The whole sign-off run on it was still running at
  the end of the session. Its reported checks: lock, placement, size,
  design, grid, bench, equiv, macros, coverage, parasitics, corners,
  gatesim, power, rtl, exceptions, constrained, sdc and lvs pass;
  setup passes at every corner and mode; structure (17 constant outputs and
  41 unread inputs, the unused bits of the register port, not yet listed
  under [[allow]]), crossings (125 crossings with no [[crossing]] entry),
  electrical (scan_en drives 8,411 SE pins with no buffer tree, and two scan
  outputs have no port buffer), clocks (slew 93.1 ps at TT against 60 ps on
  60 clock pins of the row register's gate copies) and hold (-2.4 ps at FF
  from trap_data[9]) fail. IR, DRC and mutants had not reported. Each miss
  stands in signoff/pending.


Third run, RTL of e2f9307
-------------------------

The top was built again from synthesis at 8be942b, with the second review's
RTL (e2f9307) and the slice rebuilt from a clean checkout (same figures as
its sign-off run at d8a2a16). The flow changes came from the first run's
sign-off misses:

- scan_en is held by case analysis in both modes, so neither port buffering
  nor repair had touched it, and sign-off read 208 ns of slew on its SE pins.
  flow/bbe/scan_enable.tcl builds its tree after the clock tree's repair.
- The top's scan outputs are tied low in the RTL and port buffering leaves a
  tied port alone, so the stitched chains reached two ports straight from
  their last flops. Every scan_out now gets a buffer after stitching.
- Gate copies whose registers spread over 40 um are split further (the row
  register's copies gave 93 ps of clock slew at TT), and the column trees use
  BUFx12 in LVT as the slice does.
- Hold repair at global route uses 20 ps, since the first run lost 12 ps of
  hold at FF on an input path between global route and sign-off.

::

    [INFO FLW-0913] Stitched 10130 clk_core flops into chains 8 to 10 and 373 clk_cfg flops into chain 11
    [INFO FLW-0917] 4 scan_out ports given a buffer
    [INFO FLW-0924] 566 clock gate copies added.
    [INFO FLW-0921] 877 register groups balanced to 577.8 ps at SS with 1880 delay buffers: flops at 566.8 to 612.0 ps.
    [INFO FLW-0916] scan_en: 11258 loads on 352 leaf and 44 middle buffers and 7 line stops, 0 earlier buffers removed
    [INFO RSZ-0032] Inserted 7024 hold buffers.            (global route, 20 ps)

The second review's RTL has 10,503 flops against 7,936, and 181 clock gates
give 586 groups of at most 24 registers, 747 with the spread limit. The tree
step was run twice from the same placement, with the column trees on BUFx12
and on the builder's own choice:

=============================== ============== ==============
tree step                       BUFx12 (kept)  builder's own
=============================== ============== ==============
groups balanced to (SS)         577.8 ps       583.7 ps
flops at (SS, flow estimate)    566.8 to 612.0 573.8 to 616.6
delay buffers for the balance   1,880          1,605
hold buffers after the tree     5,848          6,237
setup after repair              0.0 ps         0.0 ps
=============================== ============== ==============

On the kept tree (runs/bbe_cts3_clock.txt), the top's flops sit at 566.9 /
580.0 / 612.9 ps at SS and 324.5 / 332.2 / 349.6 ps at FF, the slice pins at
412.5 to 429.4 ps at SS, and the port flops within 19.1 ps of their mean at
SS and 9.9 ps at FF. On the placed database with TT Liberty and placement
parasitics, the worst SE slew was 112 ps, and one clock pin
(u_sequencer.launch_step_b[1], behind a BUFx4f balance chain that drives 15
flops) read 64.8 ps against sign-off's 60 ps. The clock-gate enables of the
copies read up to 417 ps of slew before the repair at global route, which
found 147 slew and 4 capacitance misses and mended them.

Hold repair at global route found 7,067 endpoints under 20 ps, nearly all
scan hops between register groups, and took 62 minutes and 7,024 buffers.
A margin of 14 ps would have covered the first run's loss at less cost.

Global routing converged with no overflow (20.65% of the resources used) at
-12.5 ps setup, two scanner endpoints left. Detailed routing took 42 minutes
(2,502 s at 11 threads) and left one violation, and the flow's extraction
then read setup -17.8 ps at SS on 32 endpoints and hold +1.3 ps at FF
(runs/bbe_route3_summary.txt, runs/bbe_route3.png). On the routed layout the
top's flops sit at 570.1 / 593.9 / 624.0 ps at SS, 14 ps later than the tree
step's estimate.

::

    [INFO DRT-0199]   Number of violations = 1.
    Took 2502 seconds: detailed_route ...
    setup WNS ss     -17.8 ps
    hold WNS ff      1.3 ps

Sign-off, top-signoff-2
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run on this layout (64fa3c1, 24 minutes at 14 jobs)
ended in SIGNOFF FAIL with 23 checks passed. Four of the first run's misses are gone: structure and
crossings pass with the new entries, scan_en and the scan outputs pass the
electrical check, hold passes at every corner (+3.3 ps at FF), and clock
slew passes at TT. Its misses:

::

    FAIL  size         fail cells: 50796 cells (at most 42000), buffers and ties aside; 28000 planned
    FAIL  electrical   fail slew/func/SS: 131 pins over; worst _64341_/Y 0.4304 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.017807 ns (at least 0), ... 32 of 24871 endpoints miss, by 0.1822 ns in all
    FAIL  ir           fail drop/VDD: 2.3901 % (at most 2), 16.7 mV at place16690 (180.198, 89.91)
    FAIL  routing      fail rules/Metal_Spacing/M6: 1 ... VSS and east_in[30] at 370.239 131.044 um
    PASS  drc          note: 57310 markers lie in 18 rules that stock blocks break too, and are not judged

The clocks and electrical checks also failed on pending rows left from the
first run (clock slew at TT, scan_out port buffers) under which nothing
failed any more. The rows were removed, the new misses listed, and the run
was repeated on the same layout at 1e2f813 (25 minutes at 11 jobs, the same
figures):

::

    SIGNOFF OPEN bbe (not signed off): 24 passed; open: size, routing, ir, slack, electrical

Open
~~~~

- Setup at SS, -17.8 ps on the scanner's list-to-bank paths. Global route
  left -12.5 ps, and detailed routing lengthened two high-fanout nets on the
  path (63 ps and 53 ps of wire).
- Slew on 131 signal pins at SS. The flow repaired to global route's wire
  estimate, and the routed wires are longer.
- The ECO stage (flow/lib/eco.tcl, make top-eco) mends both on the routed
  database. Its timing before the edits matched sign-off's (setup -17.8 ps,
  131 slew misses at SS and 27 at FF, 47 hold endpoints under 12 ps at FF).
  The edits took 7 buffers and 101 resized cells for slew, 3 buffers and 47
  resized cells for setup and 41 hold buffers, and read setup +0.5 ps and
  24 slew misses before routing. That estimate lacks the parasitics of the
  changed nets. The detailed router then routed the whole design again
  (1,539 s at 12 threads, 80dc76f), and the extracted result reads:

  ::

      ECO before ss    setup WNS   -17.8 TNS   -182.2  hold WNS   16.8 ps  131 slew violations, worst 430 ps
      ECO before ff    setup WNS   162.3 TNS      0.0  hold WNS    3.3 ps   27 slew violations, worst 350 ps
      ECO after  ss    setup WNS   -29.7 TNS    -36.3  hold WNS   15.7 ps   26 slew violations, worst 345 ps
      ECO after  ff    setup WNS   162.3 TNS      0.0  hold WNS    7.4 ps    0 slew violations
      ECO: 51 cells added, 147 resized, 1 routing violations, 2086 s

  TNS fell from -182.2 to -36.3 ps and the slew misses from 158 to 26, but
  the rerouted u_feeder.u_scanner.next_row_limit[4] now misses by 29.7 ps.
  The one routing violation is the base layout's spacing violation at
  east_in[30], so the stage stopped, as it must, and wrote
  5_route-failed.odb. The ECO is not converged and sign-off still reads the
  base variant.
- IR drop 2.39% (VDD) and 2.21% (VSS) against the top's 2.0% share, in the
  middle of the channel between the band and the slices. The grid needs more
  straps there, which means a new run from the floorplan.
- Size: 50,796 cells against 42,000, from the second review's register list.
- Insertion: 624.0 ps at SS with the derate across both levels (own check),
  against 600 ps. It was 642.9 ps on the second layout.
- One routing spacing violation at slice 7's east_in[30].
- The 20 ps hold margin at global route cost 7,024 buffers and 62 minutes,
  and left +3.3 ps at FF in sign-off. A margin near 14 ps would serve.

Fourth run, RTL of d25c5e7
--------------------------

The fourth run takes the milestone-3 misses of top-signoff-2 one class at a
time, from synthesis at 0ed817b:

- Setup: the scan list's count flags are registers worked out from the next
  state, per group of four slots (d25c5e7), so row_load no longer carries
  the list's count into its broadcast to the 512 bank candidates. A first
  version with the 16-slot flags registered whole placed at -79.7 ps, with
  the next-state path into the flags at -59 ps, and was dropped.
- Clock tree: a shorter spine, direct slice taps, stronger balance chain
  ends and gate clusters of 25 um (top_clock.rst, "Third design").
- Hold: chains 8 to 10 are stitched again by clock group after the tree, and
  hold repair at global route uses 14 ps.
- IR: M5 straps at 8.1 um and M8/M9 at 10.8 um.
- Slew: repair aims 20% inside the slew and capacitance limits at placement
  and global route.
- Routing: no core M6 strap stays in the channels at the height of the
  slices' seam pins.

::

    [INFO FLW-0925] 44 grid shapes on and beside M6 taken out of the channels between 125.19 and 135.88 um.
    [INFO FLW-0913] Stitched 10143 clk_core flops into chains 8 to 10 and 373 clk_cfg flops into chain 11
    [INFO FLW-0921] 884 register groups balanced to 511.8 ps at SS with 1475 delay buffers: flops at 497.3 to 533.3 ps.
    [INFO FLW-0926] Chains 8, 9, 10 stitched again over 884 clock groups (10143 registers, 882 hops between groups, 8 scan buffers removed).
    [INFO RSZ-0032] Inserted 910 hold buffers.             (after the tree, 10 ps)
    [INFO RSZ-0032] Inserted 474 hold buffers.             (global route, 14 ps)

Placement read -31.5 ps at SS with ideal clocks (next_row_limit to a bank's
few flag), short of the +25 ps aimed at. Repair after the tree met setup
(+0.1 ps). Global routing converged with no overflow (21.3% of the
resources) at -9.9 ps on four endpoints after repair, and took 17 minutes
against 85 for the third run, whose hold repair alone took 62. Detailed
routing took 42 minutes (12 threads) and left no violation.

======================= =============== =============== =====================
figure                  third run       fourth run      run
======================= =============== =============== =====================
hold buffers, tree      5,848           910             top-cts-3 / -4
hold buffers, global    7,024 (20 ps)   474 (14 ps)     top-grt-3 / -4
route
global route setup      -12.5 ps        -9.9 ps         top-grt-3 / -4
router violations       1               0               top-route-3 / -4
======================= =============== =============== =====================

The whole sign-off run on this base layout (top-signoff-3, at 92d384c)
read setup -25.5 ps at SS on 10 endpoints (bank candidates through the
find-first logic into address_tag), hold -7.8 ps at FF on five trap_data
input paths, and 53 slew misses at SS (next_row_limit[3] and the bank
gates' enables). These went to the ECO stage.

ECO on the fourth layout
~~~~~~~~~~~~~~~~~~~~~~~~

make -o top-route top-eco ECO_ROUNDS=1 NUM_CORES=9, on the base variant's
routed database (one round, for lack of time in the session):

::

    ECO base   ss    setup WNS   -25.5 TNS    -89.5  hold WNS   28.9 TNS     0.0 ps  0 hold endpoints under 12 ps  53 slew violations, worst 387 ps  0 capacitance violations  113 s
    ECO base   ff    setup WNS   184.3 TNS      0.0  hold WNS   -7.8 TNS   -13.8 ps  113 hold endpoints under 12 ps  37 slew violations, worst 365 ps  0 capacitance violations  67 s
    ECO r1     ss    setup WNS     0.2 TNS      0.0  hold WNS   29.0 TNS     0.0 ps  0 hold endpoints under 12 ps  8 slew violations, worst 330 ps  0 capacitance violations  107 s
    ECO r1     ff    setup WNS   185.0 TNS      0.0  hold WNS   10.2 TNS     0.0 ps  4 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  45 s
    ECO round 1: ... 123 buffers added, 8 cells swapped and 13 resized, 278 nets routed again, 0 router violations (0 added), edits 160 s, routing 1981 s

The round routed 278 nets again in 33 minutes at nine threads and left no
router violation. The base variant's figures agree with sign-off's
(top-signoff-3: -25.5 ps setup, -7.8 ps hold at FF, 53 slew misses at SS).
Eight slew misses at SS remain after the round (worst 330 ps against 320);
a second round was not run in the session.

Sign-off of the eco variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~

make top-signoff-files chose the eco variant, and the whole sign-off run on
it (top-signoff-4, with --record) passed 27 checks, among them slack at
every corner and mode, ir, routing, drc, lvs, clocks, gatesim, mutants and
size:

::

    PASS  slack        36 of 36 items passed, 241 s
    OPEN  electrical   11 of 13 items passed, 234 s
            fail slew/func/SS: 8 pins over; worst _64542_/Y 0.3298 ns (at most 0.32), _64916_/Y 0.3289 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 723 s
    PASS  routing      6 of 6 items passed, 845 s
    PASS  drc          3 of 3 items passed, 1530 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bbe_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL bbe (not signed off): 27 passed; failed: levels; open: electrical

The levels miss is the run's own: the slice's run (slice-signoff-5), which
the scan-list change called for, started in the same second and had emptied
its report folder. The levels check alone passed once the slice's run had
ended (signoff run --only levels). Static IR drop is 1.22% on VDD and 1.41%
on VSS against the top's 2.0% share.

=========================== ================ =============== ===============
figure                      top-signoff-2    top-signoff-3   top-signoff-4
                            (third layout)   (fourth, base)  (fourth, eco)
=========================== ================ =============== ===============
setup at SS                 -17.8 ps         -25.5 ps        +0.2 ps
hold at FF                  +3.3 ps          -7.8 ps         +10.2 ps
slew pins over, SS/TT/FF    131 / 19 / 27    53 / 35 / 37    8 / 0 / 0
IR drop VDD / VSS           2.39% / 2.21%    1.22% / 1.41%   1.22% / 1.41%
router violations           1                0               0
=========================== ================ =============== ===============

The whole run was repeated at bf38cbc (top-signoff-5) with the slice's
report in place:

::

    PASS  slack        36 of 36 items passed, 214 s
    OPEN  electrical   11 of 13 items passed, 210 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       27 of 28 items passed, 0 s
            fail power_mw: 99.773, recorded as 70.651 (within 1.41)
    SIGNOFF FAIL bbe (not signed off): 28 passed; failed: record; open: electrical

top-signoff-4 had written its power figure while the slice's report, which
carries each slice's own power, was being rewritten, so it left out the
eight slices' 29.1 mW. The base run (top-signoff-3) and this one read
99.8 mW. A power-only run with --record renewed the figure in
runs/signoff.csv. The one open check is the slew of 8 pins at SS, in
signoff/pending.

The drop map of both rails from top-signoff-5 (runs/bbe_drop4.png, made by
make top-drop-map with flow/bbe/drop_png.py from sign-off's voltage maps,
the worse rail per pixel, red at the top's 2.0% share) peaks at the band's
north edge under the broadcast repeaters, at about 1.4%.

ECO stage, second version (top-eco-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two misses were left after the first ECO round: 8 slew pins at SS and the
port-register window at FF (27.0 ps against 25). 76411ed adds two steps to
the stage.

- **Port-register window.** The timing sessions measure each trap\_ and
  cov\_ register group against the mean clock arrival at the top's flops,
  one corner a session, the way the own clock check does (flow/bbe/eco_clock.tcl;
  its figures on the first round's database equal the own check's, 24.8 ps
  at SS and 27.0 ps at FF). The edit session then takes the delay buffer out
  of the balance chain of each group that lies more than ECO_PORT_WINDOW
  (20 ps, 5 ps inside the target) after the mean, where the group stays
  inside the window at both corners without it. The groups are the loader's
  beat registers along the west edge, each behind a BUFx4f and a BUFx12f
  (the BUFx4f took 18 ps at SS and 10 ps at FF). On the fast side the
  earliest port registers lay 16.8 ps before the mean at SS, so no group
  needed a delay buffer put in.
- **Slew sizing.** repair_design on the routed database found the pins
  within its 10% margin (75 in a trial on the first round's database) but
  changed none of the drivers that sign-off flagged, which are the band's
  broadcast nets to the eight slices (bc_pair_edges and bc_step_dst, about
  98 fF over 400 um behind an INVx5 or a BUFx3). Each driver still over the
  limit is now sized up within its family until its pin is 10% inside.

make -o top-route top-eco NUM_CORES=12 at 76411ed, on the fourth layout's
base routed database (the release run of the same commit ran beside it):

::

    ECO base   ss    setup WNS   -25.5 TNS    -89.5  hold WNS   28.9 TNS     0.0 ps  0 hold endpoints under 12 ps  53 slew violations, worst 387 ps  0 capacitance violations  port registers within 25.0 ps  98 s
    ECO base   ff    setup WNS   184.3 TNS      0.0  hold WNS   -7.8 TNS   -13.8 ps  113 hold endpoints under 12 ps  37 slew violations, worst 365 ps  0 capacitance violations  port registers within 27.3 ps  56 s
    ECO: port register group clock_balance_0_86_1 was 27.3 ps late, took out clock_balance_0_86_0
    (nine more beat groups, 22.1 to 27.1 ps late)
    ECO: _64542_ sized from INVx5_ASAP7_75t_R to INVx6_ASAP7_75t_R, 278.9 ps (limit 320.0 ps)
    (six more drivers)
    ECO r1     ss    setup WNS     0.2 TNS      0.0  hold WNS   29.0 TNS     0.0 ps  0 hold endpoints under 12 ps  1 slew violations, worst 324 ps  0 capacitance violations  port registers within 16.5 ps  155 s
    ECO r1     ff    setup WNS   188.4 TNS      0.0  hold WNS   10.3 TNS     0.0 ps  4 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 16.9 ps  55 s
    ECO round 1: ... 150 buffers added, 10 removed, 8 cells swapped and 20 resized, 356 nets routed again, 0 router violations (0 added), edits 170 s, routing 1982 s
    ECO: _90005_ sized from INVx5_ASAP7_75t_R to INVx6_ASAP7_75t_R, 278.3 ps (limit 320.0 ps)
    ECO r2     ss    setup WNS     1.0 TNS      0.0  hold WNS   28.7 TNS     0.0 ps  0 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 16.4 ps  113 s
    ECO r2     ff    setup WNS   188.0 TNS      0.0  hold WNS   12.0 TNS     0.0 ps  0 hold endpoints under 12 ps  0 slew violations, worst 0 ps  0 capacitance violations  port registers within 17.0 ps  70 s
    ECO round 2: ... 5 buffers added, 0 removed, 0 cells swapped and 1 resized, 12 nets routed again, 0 router violations (0 added), edits 121 s, routing 1702 s
    ECO: nothing left to repair after 2 rounds

The stage converged in two rounds (75 minutes, most of it the router's
passes over the whole top, which take about 30 minutes however few nets
change). Round 1's rerouting pushed one more broadcast driver (_90005_, 324
ps) over the limit, and round 2 sized it. Taking the delay buffers out
moved the beat registers' capture 18 ps earlier at SS, which their input
paths from trap_data (+155 ps of setup) absorb, and their launch 10 ps
earlier at FF, which took the beat-to-SRAM write paths (+12 ps of hold
before) under the 12 ps margin. Round 1's hold repair found 103 endpoints,
worst -3.0 ps on the first trapezoid SRAM's wd_in pins, with the beat
registers' trap_data inputs and scan hops among the rest, and put in 145
of the round's 150 buffers. make top-signoff-files chose the eco variant.

=========================== =============== =============== ===============
figure (flow extraction)    base            top-eco-4       top-eco-5
                                            (one round)     (two rounds)
=========================== =============== =============== ===============
setup at SS                 -25.5 ps        +0.2 ps         +1.0 ps
hold at FF                  -7.8 ps         +10.2 ps        +12.0 ps
slew pins over, SS / FF     53 / 37         8 / 0           0 / 0
port registers, SS / FF     25.0 / 27.3 ps  24.8 / 27.0 ps  16.4 / 17.0 ps
router violations           0               0               0
=========================== =============== =============== ===============

A whole sign-off run on this variant (top-signoff-6, at 76411ed, -j 6) was
stopped after 12 minutes, when it and the release run's detailed routing
together left under 1 GB of memory free. The groups that had ended:

::

    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  crossings    7 of 7 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 281 s
    FAIL  electrical   13 of 14 items passed, 281 s
            fail pending/slew/*: nothing fails under the pending row bbe:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 284 s
    PASS  corners      11 of 11 items passed, 288 s
    PASS  bench        16 of 16 items passed, 451 s
    PASS  coverage     3 of 3 items passed, 461 s

Slew is clean at every corner, so the pending row goes. The routing, DRC,
LVS, IR, power, levels and record checks did not run on this variant; the
release run judges them. The own clock check read sign-off's netlist and
SPEF of the stopped run (make scripts-clock-tree):

::

    PASS clock tree SS: insertion 557.7 ps (limit 600.0), skew 64.5 ps (limit 100.0), port registers within 16.4 ps of the mean (target 25.0)
    PASS clock tree FF: skew 55.8 ps (limit 100.0), port registers within 17.0 ps of the mean (target 25.0)

so the pending row for the port-register window goes too.
