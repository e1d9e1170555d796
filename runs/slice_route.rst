Slice routing and sign-off
==========================

The slice was taken from placement to GDS with its scan chain stitched, a
clock tree inside its 190 ps budget and a scan enable tree built for it. It
routed clean on M2 to M6 and the whole sign-off run passes every check that
judges the design. The figures below come from make slice-place, slice-cts,
slice-route and slice-final with NUM_CORES=8, then make slice-views,
make slice-route-record and the sign-off run.

Scan chain
----------

The chain is stitched after global placement by flow/bbe_slice/scan_stitch.tcl,
which orders the 1,536 flops in columns of 4.5 um, up one column and down the
next. Ten columns put both ends on the south edge, beside scan_in and
scan_out. The stitching procedures live in flow/lib/scan_stitch.tcl, which
the top's script sources as well. The top keeps its 10 um columns and its own flop
selection, so its chains are stitched exactly as before.

scan_in had no load and scan_out a tie cell when the flow buffered the other
ports, so both get a BUFx2 at the pin in the same script::

    [INFO FLW-0914] Stitched 1536 flops into the slice's chain

A trace of the routed database from scan_in through SI and QN reaches
scan_out after 1,536 flops, with 2,292 um of flop-to-flop distance.

Clock tree and scan enable
--------------------------

The tree is built from BUFx12f in LVT with the clock wire estimated on M5.
The eighteen clock gates came out of synthesis in RVT, and they are moved to
LVT in flow/bbe_slice/clock.tcl like the tree's buffers. The gates carry 690
of the flops, and their SE setup time was the larger part of the scan_en
path.

Placement left 80 repair buffers on scan_en, with one BUFx10 driving most
of the slice (102 ps). The tightest path was scan_en to a clock
gate's SE pin, which has to arrive about 80 ps earlier than at a flop because
the gates are clocked ahead of their flops. Before the tree is built the same
script removes those buffers and builds a tree from the loads' places: leaf
buffers (BUFx6f) over groups of at most 40 SE pins, middle buffers (BUFx12f)
over at most ten leaves, and one buffer of its own for the eighteen gates,
one stage behind the port buffer (flow/lib/fanout_tree.tcl)::

    [INFO FLW-0915] scan_en: 1536 flop and 18 gate loads on 39 leaf and 4 middle buffers, 80 repair buffers removed

================================= ============== ============== ==============
scan_en path, slack at SS         placed         tree built     final
================================= ============== ============== ==============
to a clock gate's SE pin          +11.0 ps       +32.6 ps       +37.8 ps
to a flop's SE pin                +19.4 ps       +20.2 ps       +21.3 ps
================================= ============== ============== ==============

The untuned trial tree of the placement record had left +7.3 ps on the
clock gate path.
The flop SE paths are now the slice's worst setup paths. The leaf nets carry
39 pins each and their slew (93 to 118 ps at SS) sets a 63 ps setup time, so
smaller leaf groups are the next step if that margin is needed.

Hold repair after the tree inserted 1,107 buffers on 565 endpoints. Of the
buffers 276 drive D pins, mostly of the input registers, whose 0 ps minimum
input delay counts from the mean clock arrival. 281 drive SI pins on scan
hops between flops on different clock branches, and the rest lengthen those
chains. The seam inputs get theirs within 3 um of the west and east pins.

Routing
-------

Global routing on M2 to M6 had no overflow after two extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               73572         27932           37.97%             0 /  0 /  0
    M3              105599         42582           40.32%             0 /  0 /  0
    M4               79948          9335           11.68%             0 /  0 /  0
    M5               78102          3726            4.77%             0 /  0 /  0
    M6               49298           220            0.45%             0 /  0 /  0
    Total           386519         83795           21.68%             0 /  0 /  0

Detailed routing converged in seven passes (3,497, 470, 271, 8, 1, 1 and 0
violations) in 30 minutes, with 48,626 um of wire and 112,529 vias. The
second routing below took 37 minutes and fourteen passes. The kit
has no antenna rules, and check_antennas found nothing.

Hold after extraction
---------------------

The first final database read +5.5 ps of hold at FF against the 10 ps margin.
Global route had closed hold at +10.0 ps on its own estimate, and extraction
reads the scan hops between the gated and the free clock branches up to 5 ps
worse at FF. All 49 endpoints under 10 ps were SI pins::

    u_regfile.g_combined[14].u_entry.value[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  112.53  118.03    5.50 (MET)
    pair_edges[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  108.36  114.54    6.18 (MET)

A repair on the extracted routed database (48 buffers) followed by rerouting
of the 287 touched nets did not work. The detailed router took up every net
again on top of the existing wires and passed 120,000 violations in its first
pass, so the run was stopped and that script dropped. Hold is now repaired at
global route with 15 ps in place of 10 (flow/bbe_slice/route_hold.tcl). That
took 521 hold buffers at global route in place of 33, and the slice rose
from 54.2% to 55.5%. After routing and extraction one scan hop is left at
+9.8 ps at FF, from a flop on a free clock branch to one behind a clock gate,
whose branch arrives about 20 ps later at FF::

    u_regfile.g_layer[6].u_entry.value[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  114.76  124.57    9.81 (MET)
    u_regfile.g_layer[6].u_entry.value[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  113.54  123.75   10.21 (MET)

Most of the 521 buffers sit on endpoints that extraction would have left
above 10 ps, so the wider margin is a costly fix. Stitching the chain by
clock branch inside each column, or a hold repair after routing that routes
only the new buffers, would serve better.

Results
-------

Slack is setup at SS and hold over SS and FF, with the 5% derate and the
uncertainties, in ps. Utilization is cell area over the core, fill excluded.

====================== ======= ===== ============= ======== ===== ======= ======
stage                  setup   TNS   hold SS / FF  overflow DRC   util.   cells
====================== ======= ===== ============= ======== ===== ======= ======
placement, stitched    +11.0   0                                  49.7%   10,204
clock tree, repaired   +20.2   0     +28.5 / +4.8                 54.1%   11,512
global route, 10 ps    +10.2   0     +10.0         0              54.2%   11,545
first final database   +25.0   0     +25.8 / +5.5  0        0     54.2%   11,545
global route, 15 ps    +10.2   0     +14.6         0              55.5%   12,033
final database         +21.3   0     +32.7 / +9.8  0        0     55.5%   12,033
====================== ======= ===== ============= ======== ===== ======= ======

Placement and the tree use placement parasitics, global route its own
estimate (one figure over both corners), and the final databases the
extracted SPEF read for each corner. The tree's hold at FF is taken after
the detailed placement that follows its repair. DRC is the detailed router's
count. SLVT cells are 17.2% of the final slice, and the final routing has
49,854 um of wire and 115,346 vias.

The latest flop is clocked 179.0 ps after the clock pin at SS, with the late
derate and the SDC's port driver (runs/bbe_slice_route_clock.txt). That is
170.5 ps before the derate, inside the 190 ps budget, and about 150 ps
without the driver's 22 ps, which the views leave out.

Sign-off
--------

The whole run (func and shift at SS, TT and FF) on the final database took
10 minutes and ends::

    SIGNOFF OPEN bbe_slice (not signed off): 26 passed; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check that judges the design passes, drc and lvs included. The one
open item is record, because runs/signoff.csv has no row for the slice
until a run with --record writes it.

==================================== ==================== =========
figure                               value                limit
==================================== ==================== =========
setup, func, SS / TT / FF            +23.4 / +92.3 /
                                     +128.8 ps
setup, shift, SS                     +5,769 ps
hold, func and shift, SS / TT / FF   +32.7 / +17.4 /
                                     +9.8 ps
mean clock arrival at SS             155.5 ps
clock skew / clock slew              16.9 ps / 21.0 ps
port register spread                 8.9 ps
static IR drop                       0.30% (2.12 mV)      1.0%
power in the top's workload          3.60 mW
utilization                          55.5%
DRC beyond the stock markers         0 (10,403 stock)     0
router violations                    0                    0
==================================== ==================== =========

The run on the first final database passed the same 26 checks, with hold at
+5.5 ps at FF and setup at +26.5 ps at SS.

Views
-----

make slice-views wrote the abstract LEF and the SS, TT and FF Liberty from
6_final.odb and its extracted SPEF, each in a session with one corner loaded.

Narrow core
-----------

The routed slice held 1,538 um2 of cells, taps and clock tree, 54.2% of its
core by the slice utilization check, against the 58% target, so the core
was narrowed to 40.608 um (752 sites) at the same height: 2,653 um2, 1:1.6.
Hold at global route was repaired with 16 ps in place of 15 ps, since the
extracted FF hold came out 5.2 ps under the global route figure. The flow
was run again from the floorplan at f2a7b3a with 6 threads (63 minutes,
47 of them in detailed routing), and the whole sign-off run at d8a2a16,
whose slice files are those of f2a7b3a, gave SIGNOFF PASS with runs/signoff.csv
recorded:

::

    PASS  drc          3 of 3 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 864 s
    SIGNOFF PASS bbe_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================================== ==================== ====================
item                                 45.58 um slice       42.77 um slice
==================================== ==================== ====================
core                                 2,837 um2            2,653 um2
utilization (slice check)            54.2%                59.5%
setup, func, SS / TT / FF            +23.4 / +92.3 /      +20.5 / +92.0 /
                                     +128.8 ps            +130.7 ps
hold, SS / TT / FF                   +32.7 / +17.4 /      +36.3 / +21.6 /
                                     +9.8 ps              +13.1 ps
hold buffers (tree / global route)   not kept / 521       1,073 / 605
mean clock arrival at SS             155.5 ps             153.9 ps
clock skew                           16.9 ps              17.2 ps
static IR drop                       0.30%                0.28%
power in the top's workload          3.60 mW              3.64 mW
router violations                    0                    0
==================================== ==================== ====================

The 16 ps repair margin brought FF hold to +13.1 ps, over the plan's 10 ps.

Open
----

- The 15 ps repair margin at global route cost 521 hold buffers and 1.3
  points of utilization for 49 endpoints. A chain stitched by clock branch,
  or a hold repair after routing that routes only the new cells, is the
  better fix and would recover most of that area.
- scan_en to the flops' SE pins is now the worst setup path (+23.4 ps at
  SS in sign-off). Smaller leaf groups would sharpen the 93 to 118 ps slew
  at the SE pins.
- Insertion and skew across both levels are left to the project's flat
  clock script, which needs the top's routed database.

Sign-off on the corrected limits (slice-signoff-4)
--------------------------------------------------

The locked limits now give the slice a planned size of 10,000 cells (it was
44,000) and a goal of at most 2,960 um2 for the die. The whole sign-off run
on the same final database (a8faee6 with the new limits) ends in SIGNOFF
PASS with 28 checks passed:

::

    PASS  size         2 of 2 items passed, 30 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... synth_cells=9537 die_area_um2=2886.8 core_area_um2=2653.3 ...
    SIGNOFF PASS bbe_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other figure is that of slice-signoff-3.
