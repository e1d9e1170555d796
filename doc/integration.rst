Integration notes
=================

The engine ``bbe`` is a hard block of 414.3 x 165.7 um, placed once per
stripe band. It takes trapezoids from the pattern decompressor on its west
edge and sends coverage rows to the beam data path on its east edge. The
clock enters at the south-west corner, where the die's clock spine ends. The
block routes signals on M1 to M7, and its power mesh on M8 and M9 carries the
supply pins.

Every figure below names the run that made it. The top's figures come from
its fourth layout (top-route-4, RTL of d25c5e7) after the second version of
the ECO stage (top-eco-5, at 76411ed), from the sign-off groups that ran on
that variant before the run was stopped (top-signoff-6) and from the own
checks on its netlist and SPEF (own checks at 76411ed). The slice's come
from slice-signoff-5. The release-1.0 run (c0f3c9a, runs/release-1.0.rst),
which was interrupted and finished by hand, gave the same figures in every
stage and the IR drop and power below. These are figures of the RTL before
ee771f0, whose top has not yet signed off (Open items). Figures on
SRAM paths rest on the SRAMs' typical-only Liberty and are estimates.

Pins
----

The pins were read from the top's final database of top-eco-5, which is the
one that top-signoff-6 judged; every layout since top-route-3 has the same
pins. The die is 414.304 x 165.660 um with its origin at the south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 44 8 8 8 32

   * - pins
     - count
     - edge
     - layer
     - position
   * - clk_core, rst_core_n
     - 2
     - south
     - M5
     - x 1.3 and 1.8 um
   * - clk_cfg, rst_cfg_n, cfg_req, cfg_write, cfg_addr[3:0], cfg_wdata[31:0],
       cfg_ack, cfg_rdata[31:0]
     - 73
     - south
     - M5
     - x 3.2 to 19.0 um
   * - trap_valid, trap_ready, trap_data[127:0]
     - 130
     - west
     - M4
     - y 2.4 to 81.5 um
   * - cov_valid, cov_ready, cov_last, cov_data[159:0]
     - 163
     - east
     - M4
     - y 2.3 to 81.6 um
   * - scan_in[7:0], scan_out[7:0]
     - 16
     - south
     - M5
     - a pair below the middle of each slice
   * - scan_en, scan_in[11:8], scan_out[11:8]
     - 9
     - south
     - M5
     - x 167.1 to 189.3 um
   * - VDD, VSS
     - 38 each (top-eco-5)
     - inside
     - M9
     - vertical straps over the full height

The 393 signal pins and the two supply nets make the 395 ports that the
sign-off LVS check found labelled (top-signoff-2; the pins have not moved
since). The trap\_ and cov\_ pins
lie in the lower half of their edges, along the SRAM band.

Clock
-----

clk_core is a single pin at the south-west corner. From there a trunk runs
north to the channel between the SRAM band and the slices and along it to the
middle of the engine, and a spine in the channel feeds each slice and the
top's registers below it. The floorplan and clocking notes describe the
tree and its budget. The limit is the neighbouring engines' 600 ps from the
corner pin to any flop.

The figures are flat across both levels and count from the clk_core pin.
Insertion and skew use the late arrival with the 5% derate, and the means
are taken midway between the early and late arrivals, as sign-off takes
them.

========================================== =============================== =============================== ======
item                                       SS                              FF                              limit
========================================== =============================== =============================== ======
clk_core pin to the latest flop            557.7 ps (own checks 76411ed)   386.3 ps (own checks 76411ed)   600 ps
clk_core pin to the earliest flop          493.2 ps (own checks 76411ed)   330.5 ps (own checks 76411ed)
skew across both levels                    64.5 ps (own checks 76411ed)    55.8 ps (own checks 76411ed)    100 ps
mean arrival at the top's flops            488.0 ps (own checks 76411ed)   330.8 ps (own checks 76411ed)
trap\_ and cov\_ registers from that mean  16.4 ps (own checks 76411ed)    17.0 ps (own checks 76411ed)    25 ps
========================================== =============================== =============================== ======

The own checks at 76411ed read top-eco-5, in which the ECO stage took the
delay buffer out of the balance chains of ten of the loader's beat register
groups, which had lain 25.0 ps (SS) and 27.3 ps (FF) after the mean. The
latest port registers at FF are still those beat registers, 17.0 ps late;
at SS the farthest are output registers of cov_data, 16.4 ps early. The
earliest flops are the scan list's slot registers.

Port budgets
------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded with
4 fF. The external delays count from the mean clock arrival at the top's
flops, not from the pin: sign-off takes the top flop nearest that mean at
each corner as the reference (the mean is 488.0 ps at SS and 330.8 ps at FF
after the clk_core pin without the derate, above).
The logic outside meets the budgets only when its own registers are clocked
at that mean. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 7 14 33 13 13

   * - ports
     - mode
     - external delay
     - inside the block
     - worst setup at SS (top-signoff-6)
     - worst hold at FF (top-signoff-6)
   * - trap_data
     - func
     - 423 ps
     - input register at the pin, and bit 0 also feeds trap_ready's next state
     - +27.2 ps
     - +13.7 ps
   * - trap_valid
     - func
     - 423 ps
     - one AND with trap_ready into the valid register
     - +204.8 ps
     - +14.4 ps
   * - trap_ready
     - func
     - 423 ps
     - flop, ANDed with the synchronized core reset
     - +126.7 ps
     - +99.4 ps
   * - cov_ready
     - func
     - 470 ps
     - not registered (it drives the beat load and the clock-gate enables of
       the output beat)
     - +62.7 ps
     - +48.9 ps
   * - cov_valid, cov_data, cov_last
     - func
     - 470 ps
     - flops, with cov_valid ANDed with the synchronized core reset
     - +64.0 ps
     - +42.0 ps
   * - cfg\_ inputs
     - func
     - 4.0 ns
     - not registered (decoded into the staging and read registers)
     - +5,263.9 ps
     - +14.0 ps
   * - cfg_ack, cfg_rdata
     - func
     - 4.0 ns
     - flops, ANDed with the synchronized configuration reset
     - +5,682.5 ps
     - +57.2 ps
   * - scan_in, scan_out
     - func
     - 470 ps, chain 11 4.0 ns
     - chain ends, through port buffers
     - +132.2 ps
     - +16.6 ps
   * - every port
     - shift
     - 4.0 ns
     -
     - +5,263.9 ps
     - +13.7 ps
   * - rst_core_n, rst_cfg_n
     - both
     - at most 941 ps to the first stage
     - two-flop synchronizer, no hold check
     - +884.5 ps
     -

In func the scan ports keep the budget of the clock domain of their chain,
since scan_en is held at 0 there. The figures are the worst slack of the
paths that start at an input of the group or end at an output of it, as
sign-off's endpoint tables of top-signoff-6 list them (make port-slack,
scripts/port_slack.py). The tightest input in setup is trap_data[0] into the
loader's ready register; the tightest output is cov_valid, whose path starts
at the core reset synchronizer. In hold, trap_data is the tightest, behind the
hold buffers on its inputs.

Resets
------

Each reset pin is asynchronous and active low, and passes a two-flop
synchronizer in its own domain. A reset takes effect at the second clock edge
after the pin falls and ends at the second edge after it rises. The interface
document (Resets) gives what each reset alone does at the ports and
registers, and the specification (Reset of one clock domain) how the units
behave behind them. In short:

- A core reset alone holds trap_ready and cov_valid at 0 while it lasts, and
  drops the loaded tiles, the rows in flight and the unsent beats. The tile in
  progress ends without cov_last, so the decompressor must restart at a tile
  boundary, and the first tile after the reset starts a stripe. The
  configuration returns to its default and STATUS.CONFIGURED clears, so
  software commits again.
- A configuration reset alone holds cfg_ack at 0 and returns the staging set
  to its default. clk_core keeps its configuration and goes on rasterizing.
- After scan shift both reset pins must be held low together for at least
  five clk_cfg cycles before functional use (specification, Scan).

The testbench runs reset_core, reset_cfg and commit_reset apply each reset
alone in mid-traffic. In every run the bench checks the first cycle after
each synchronized reset: a trapezoid beat on the port in that cycle, held
from before the reset ended or offered then, must see trap_ready at 1 and is
taken at the edge that ends the cycle, and a configuration request sampled
at that edge must be acknowledged there. reset_core holds a real beat on
the port through its first core reset; reset_cfg and commit_reset hold a
request through each configuration reset. `make bench-reset-bad` runs the
bench on the RTL with both reset synchronizers one stage longer and passes
only if both checks fail.

Power
-----

The supply pins are the block's M9 straps. The M8 straps run across them and
carry the mesh to the lower layers.

===== ========== ====== ======= ======= ================ ================ =====
layer direction  width  spacing pitch   first VSS centre first VDD centre pairs
===== ========== ====== ======= ======= ================ ================ =====
M8    horizontal 1.6 um 0.8 um  10.8 um y 5.08 um        y 7.48 um        16
M9    vertical   1.6 um 0.8 um  10.8 um x 5.08 um        x 7.48 um        38
===== ========== ====== ======= ======= ================ ================ =====

The strap pitch follows flow/bbe/pdn.tcl of the fourth layout, whose M9 pins
sign-off's IR check counted as 38 shapes on each net (top-signoff-3), as
the final database of top-eco-5 has them. The
first centre lies at the grid's 4.0 um offset from the core edge, which is
1.08 um inside the die. The M9 pins run from y 1.07 to 164.44 um. A chip
mesh at the same 10.8 um pitch and offset continues them straight.

The static IR drop limit is 3% a rail, counted from these pins with ideal
supplies on them, so any drop in the chip's own grid comes on top. The 3%
is shared between the levels because the drops add:

===== ====== ============ ============================================== ===============
level share  at 0.7 V     measured                                       run
===== ====== ============ ============================================== ===============
top   2.0%   14 mV        1.18% on VDD (8.3 mV) and 1.41% on VSS         release-1.0
                          (9.9 mV)
slice 1.0%   7 mV         0.28%                                          release-1.0
===== ====== ============ ============================================== ===============

The IR analysis counts each 256x128 SRAM at 1.8 mW and each 256x64 at
1.2 mW, 13.2 mW for the nine. Sign-off's power check read 99.75 mW at TT
for the whole engine on the sustained workload's activity, the slices' 3.64
mW each included (release-1.0).

The flow's own final report (ORFS finish, after flow/bbe/final_rc.tcl)
also prints a drop for each rail: ``Percentage drop : 3.35 %`` on VDD and
``3.77 %`` on VSS, at 118 mW, on the base variant of the layout of
runs/release-1.0.1.rst (the flow's finish run on a copy of its routed
database, whose stages gave release-1.0's figures). That figure is not
the one to compare with the 2.0% share, because it is taken under other
conditions than sign-off's ir check:

=================== ========================================= =========================================
                    flow's final report                       sign-off's ir check
=================== ========================================= =========================================
corner and supply   SS, 0.63 V, the flow's first corner       TT, 0.7 V
activity            OpenSTA's default activity                the sustained workload's, from the bench
power               118 mW at SS for the top's own cells and  99.75 mW for the engine
                    the SRAMs
SRAMs               each at its Liberty clock energy on every 1.8 and 1.2 mW each
                    cycle, about 2.9 mW
slices              no current: their views carry no power    3.64 mW each, from the slice's own run
percentage of       0.63 V                                    0.7 V
=================== ========================================= =========================================

Both feed the rails at the block's M9 pins: scratch runs of the flow's
analysis (analyze_power_grid) on the global-routed database of the same
attempt gave the same 3.28% on VDD and 3.61% on VSS at 119 mW with
each of OpenROAD's source types (BUMPS, FULL and STRAPS), since the
analysis takes the block's supply pins as its sources. After
final_rc.tcl the flow's database holds 0.336 and 0.356 ohm a square on M8
and M9 (the same scratch runs), while sign-off reads the kit's own
resistances. Those runs put the 119 mW at 20.7 mW in registers, 60.5 mW
in logic, 11.7 mW in the clock tree and 27.1 mW in the nine SRAMs. The
flow's figure is therefore a drop at the slow corner on OpenSTA's default
activity rather than the workload's, with no slice current, and the
specification's limit is judged by sign-off's check alone.

Scan
----

The engine has twelve chains. The slices' chains are stitched by location
after placement; the top's clk_core chains 8 to 10 are stitched again by
clock group after the tree, so that a chain crosses between the groups of
the tree as seldom as it can (882 hops between groups in the fourth
layout). In shift, scan_en is 1 and both clocks run at 10 ns (100 MHz), and
every port has the 4.0 ns budget above.

===== ========= ================ ====== =========== ======================
chain clock     runs through     flops  scan_out    scan_in / scan_out x
===== ========= ================ ====== =========== ======================
0-7   clk_core  slice 0 to 7     1,536  true        below slice ``i``,
                                 each               22.0 to 392.3 um
8     clk_core  top              3,381  inverted    169.9 / 172.7 um
9     clk_core  top              3,381  inverted    175.5 / 178.2 um
10    clk_core  top              3,381  inverted    181.0 / 183.8 um
11    clk_cfg   top              373    inverted    186.5 / 189.3 um
===== ========= ================ ====== =========== ======================

The top's lengths and polarities are those of the scan shift simulation
(make scan-shift) on the fourth layout's final database after its first ECO
round (own checks at bf38cbc, runs/own_checks.rst), with 0 of 12 chains
failed; the ECO stage adds and removes no flop. The slices' chains were
counted by following their SI connections in the routed slice. An inverted
chain shows on scan_out the complement of what entered scan_in. A full load
takes 3,381 shift cycles, 33.8 us at 100 MHz.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff from the variant that
sign-off reads (make top-signoff-files; the eco variant of top-eco-5 here)
and from sign-off's extracted SPEF:

====================================== ==========================================================
view                                   use
====================================== ==========================================================
bbe.lef                                abstract for chip placement and routing: outline, signal
                                       pins on M4 and M5, obstructions through M7, supply pins
bbe_ss.lib, bbe_ff.lib                 late timing models at SS and FF: setup and the late
                                       clock to output (read_liberty -max)
bbe_ss_early.lib, bbe_ff_early.lib     early timing models at SS and FF: hold and the early
                                       clock to output (read_liberty -min)
netlists of ``bbe`` and ``bbe_slice``  flat timing and gate-level simulation of the chip
SPEF of both levels at SS and FF       parasitics for that flat timing
SDC of the func and shift modes        the block's constraints, as sign-off reads them
====================================== ==========================================================

- The block routes signals up to M7 over its whole outline, and M8 and M9
  hold its mesh, so no chip signal can cross it.
- Each model is written from propagated clocks with the extracted
  parasitics of its corner, so its arcs count from the clk_core pin and
  include the block's insertion. The clock pin takes the end of the die's
  spine with no further balancing.
- The models are written without the SDC's port driver, so chip timing adds
  its own. The port arcs start or end at registers and pass through no
  SRAM.
- Each corner has a pair of models, which a chip flow reads together with
  read_liberty, the late one for max and the early one for min analysis:

  =========== ============================ ============================
  analysis    SS                           FF
  =========== ============================ ============================
  setup (max) ``-max bbe_ss.lib``          ``-max bbe_ff.lib``
  hold (min)  ``-min bbe_ss_early.lib``    ``-min bbe_ff_early.lib``
  =========== ============================ ============================

  With OpenSTA's scenes, the pair is ``define_scene NAME -mode MODE
  -liberty_max bbe_ss.lib -liberty_min bbe_ss_early.lib``. The two models
  of a corner hold the same pins, the same setup and hold arcs and the same
  insertion delays of the clock pin; they differ only in their
  clock-to-output tables.
- Every clock-to-output table is measured at the port by make handoff
  (flow/bbe/handoff_timing.tcl): in the session that writes the model, with
  the same parasitics and without port driver, port load or derate, the
  port is given each load of the table's axis in turn (the parasitics are
  read again for each, since OpenSTA keeps a net's reduced parasitics for
  the first port load that it saw), and the latest and the earliest arrival
  from the clock edge fill the late and the early table. The axis is the
  load outside the port, so the output pins carry no capacitance of their
  own.
- OpenSTA's write_timing_model, which release 1.0's models came from,
  writes the late arrival only. It also builds each output table from the
  driver cell's own delay table: the pin gets the capacitance of the port
  net, the arrival stands at that load, and a chip's load is added as if it
  sat at the driver. Behind a long port wire that load costs more in flat
  timing, where the wire's resistance lies between the driver and the load.
  cov_data[10]'s port net holds 24.0 fF; at FF, 4 fF at its pin cost 4.6 ps
  in release 1.0's model and 14.0 ps in flat timing, which is the -9.4 ps
  that make handoff-check found on top-eco-5 (and again on the base layout
  of the attempt in runs/release-1.0.1.rst, with the same model code). The
  measured tables remove that cause: on the same base layout every arc of
  both models agreed with flat timing within 0.2 ps at SS and FF (late
  clock to output -0.2 and -0.1 ps, early +0.2 and +0.1 ps, setup and hold
  0.0 ps), and make handoff-check now judges each arc against 2 ps.
  The models of the release (eco variant with sign-off's SPEF) have not yet
  been written and checked with this code (runs/release-1.0.1.rst).
- The SRAMs have a typical Liberty view only, which every corner reads with
  a 10% derate on the SRAM delays. Figures on SRAM paths in the models and
  in flat timing are therefore estimates.

Register file
-------------

The register file of each slice stays in flip-flops with standard-cell read
multiplexers. The figures below come from the register file report of the
own checks at 76411ed, on the routed slice of slice-signoff-5 with its SS
SPEF, propagated clocks and the slice's func constraints. A port's area is
the read logic that its own select registers drive.

==== ===================== ===== ======== ================== ==================================
port user                  cells area     worst setup at SS  worst path
==== ===================== ===== ======== ================== ==================================
R0   accumulate            476   46.6 um2 +315.5 ps          stage_entry to early_row
R1   boolean step, a       638   75.0 um2 +101.6 ps          step_a to ring entry 13
R2   boolean step, b       635   74.2 um2 +77.0 ps           step_b to ring entry 13
R3   bias window, above    237   25.7 um2 +183.2 ps          bias_above to the bias unit
R4   bias window, centre   257   26.5 um2 +157.2 ps          bias_centre to the bias unit
R5   bias window, below    235   25.6 um2 +200.7 ps          bias_below to the bias unit
==== ===================== ===== ======== ================== ==================================

The entries, valid flags, their clock gates and the pipeline registers add
765 cells and 277.4 um2, so the register file takes 550.9 um2, about 35% of
the slice's 1,579 um2 of cells, taps and clock tree (slice utilization check
of the same run). The boolean step's loop through the 16:1 read multiplexers
is the worst, as planned. The accumulate loop is kept out of R0 by the early
read and the bypass register, which leaves R0 with the most slack.

Open items
----------

The design is not signed off. In the make signoff run at 409689d, on the
RTL of ee771f0, the slice signed off, and the top failed one check, setup
at SS, by 14.0 ps on two edge generator endpoints after its ECO stage
(runs/signoff-409689d.rst, signoff/pending). The ECO stage of 9ff8f6e,
which also delays a failing register's own clock, reached -3.1 ps after its first
round in a run that was stopped there (runs/signoff-9ff8f6e.rst).
Continued outside that run, it stopped at -0.9 ps, and one round of
e8a4ffb on that database met setup (runs/eco-e8a4ffb.rst). No straight run
of e8a4ffb has been made. The
figures of the hand-off views below are of release 1.0's layout and the earlier RTL. What else is open or
estimated:

- Figures on SRAM paths rest on the SRAMs' typical-only Liberty with a 10%
  derate, and are estimates. This includes the trapezoid SRAMs' write data
  from the loader's beat registers, whose hold at FF is held at the ECO
  stage's 12 ps margin.
- The IR drop of the top counts each SRAM at a fixed power (above), since
  the SRAMs have no power view; the chip's own grid adds its drop on top.
- The views of the slice that the top reads are written with the port
  driver taken out of the SDC but its output load left in; a slice view
  without the load would change the top's timing slightly and needs a
  rebuild of the top.
- Release 1.0's models hold one clock-to-output figure a pin, the late
  one, so a chip hold check that reads them on the block's outputs is
  optimistic by up to 151.9 ps at SS (trap_ready) and 104.7 ps at FF
  (cov_valid) (make handoff-check on top-eco-5). make handoff now writes an
  early model beside each late one (Hand-off views), but release 1.0.1,
  which hands them over, has not been made yet (runs/release-1.0.1.rst);
  until then chip hold on those outputs needs flat timing with the
  netlists and SPEF.
- The specification (Scanner) says that a short row whose list entries still
  wait for their SRAM word can take up to two read cycles more. A scratch
  case on ee771f0 measured a row that needs one cycle taking four. The
  interface states only lower bounds for a row, so no port rule is broken,
  but the specification's figure is not confirmed.

