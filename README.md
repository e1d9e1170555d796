# Kirtle-BBE

Kirtle-BBE is the pixel-bitmap boolean and bias engine of a multibeam mask
writer's rasterizer die, in ASAP7 at 941 ps (1.0625 GHz at SS). It takes a
stream of trapezoids for one 64-pixel stripe band, rasterizes up to four
layers into 5-bit coverage pixels, combines them with a boolean program of up
to eight steps, applies a 3 x 3 bias window and sends finished rows to the
beam data path. The top level `bbe` holds the feeder, the sequencer, the
output buffer, the configuration block and nine SRAMs; eight copies of the
hardened block `bbe_slice` own eight pixel columns each.

<img src="runs/bbe_route6.png" width="560" alt="bbe routed: eight slices along the north edge, trapezoid SRAMs at the west and output SRAMs at the east of the south band">

The design is not signed off. The RTL of ee771f0 takes the first trapezoid
beat after a core reset in the first cycle after the reset, and stores no
trapezoid that covers nothing, so such a trapezoid costs no row time
(runs/reset_and_empty.rst). The latest `make signoff NUM_CORES=14` that
reached its end, at 409689d, ran straight through from a clean checkout,
with the lock compared on both levels and nothing done by hand
(runs/signoff-409689d.rst). It gave SIGNOFF PASS for the slice (28 checks) and SIGNOFF FAIL for the top: of its
30 checks that apply 29 passed and one failed: setup, -14.0 ps at SS on two
endpoints of the edge generator (14.9 ps in all), after the ECO stage's
three rounds. The own checks passed but the flat timing at SS, which shows
the same miss. Both misses stand in signoff/pending. Commit 9ff8f6e lets
the ECO stage delay a failing register's own clock where its clock group has
no room, and keeps the stage's best round. Two straight runs of it did not
reach sign-off: the first ended with its machine and the second, on a
machine about half as fast, was stopped after the ECO stage's first round,
which gave -3.1 ps routed against -14.2 ps at 409689d; before the ECO
stage both equal the run at 409689d (runs/signoff-9ff8f6e.rst). Continued
outside `make signoff` from that round, the ECO stage of 9ff8f6e stopped at
-0.9 ps, because its edit session read the path as met once repair_timing
had dropped parasitics. Commit e8a4ffb reads the SPEF again there, and one
round of it on that database met setup (+0.2 ps routed). That database
chains rounds of two commits, so no `make signoff` rebuilds it, and a
straight run of e8a4ffb has not been made (runs/eco-e8a4ffb.rst).

Release 1.0 (c0f3c9a) was laid out from the RTL before that change. Its
`make signoff` run (runs/release-1.0.rst) was interrupted, continued by hand
and finished by a second `make signoff` in the same build folder, so it is
not the single straight run from a clean checkout that sign-off asks for.
Its top figures are kept in the last column below for reference only. What
stays estimated or weak is listed in doc/integration.rst (Open items).

## Targets and results

The third column is of the RTL of ee771f0 and is taken from the run at
409689d (signoff-409689d), from its sign-off runs and own checks, unless
another run is named.

| target | specification | this RTL | run | release 1.0 layout (earlier RTL) |
|---|---|---|---|---|
| sustained row time | at most 8 cycles | 8.00 cycles | bench `+test=workload` in both sign-off runs | 8.00 |
| review tiles (DR-1, R2-4 to R2-6) and the tiles with trapezoids that cover nothing | 8 cycles a row | 8.00 for all fifteen tiles | bench `+test=scan_cost`, the same run | 8.00 for thirteen tiles |
| setup at SS, 5% OCV, 30 ps uncertainty | met | slice +20.5 ps; top **-14.0 ps, missed** (2 endpoints) | signoff-409689d | slice +20.5 ps, top +1.0 ps |
| hold at SS and FF | met | slice +36.3 ps at SS, +13.1 ps at FF; top +26.5 ps at SS, +12.1 ps at FF | signoff-409689d | top +12.0 ps at FF |
| slice utilization | 58% routed | 59.5% | signoff-409689d | 59.5% |
| channels between slices | at most 12 um | 9.65 and 10.22 um | signoff-409689d | 9.65 and 10.22 um |
| clock insertion, corner pin to flop | at most 600 ps | 550.3 ps at SS | signoff-409689d | 557.7 ps at SS |
| clock skew | at most 100 ps | 71.5 ps at SS, 68.1 ps at FF | signoff-409689d | 64.5 ps at SS, 55.8 ps at FF |
| port registers | within 25 ps of their mean | 24.1 ps at SS, 24.9 ps at FF | signoff-409689d | 16.4 ps at SS, 17.0 ps at FF |
| SLVT share | at most 32% | slice 18.0%, top 8.4%, engine 14.0% | signoff-409689d | slice 18.0%, top 9.2%, engine 14.4% |
| static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.28%; top 1.43% (worst rail) | signoff-409689d | top 1.18% on VDD, 1.41% on VSS |
| slew, capacitance, fanout | within the Liberty and SDC limits | both levels clean (electrical check) | signoff-409689d | both levels clean |
| planned size | slice 10,000 cells, top 52,000 | slice 9,537 cells; top 51,379 logic cells (size check) | signoff-409689d | top 51,207 cells |
| die area | slice at most 2,960 um2, top at most 71,000 um2 | 2,886.8 um2 and 68,634 um2 | signoff-409689d | the same |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20 (one survivor shown unobservable), slice 30 of 30 and 18 of 20 | both sign-off runs of signoff-409689d; fn-top2 (runs/reset_and_empty.rst) | top 29 and 20, slice 30 and 18 |
| coverage | 90% lines and branches | top 100% lines, 99.75% branches; slice 100% and 100% | the same | the same |

Power on the sustained workload at TT is 3.64 mW for the slice and 99.31 mW
for the engine (signoff-409689d); release 1.0's engine drew 99.75 mW. Figures on SRAM paths
rest on the SRAMs' typical-only Liberty and are estimates. The run records
are in [runs/](runs/index.rst); runs/top_clock.rst has the top's clock tree,
runs/review2.rst the second review's fixes and runs/own_checks.rst the
project's own checks and the scan shift simulation.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the slice flow through placement and the top's through its floorplan,
the floorplan and scan checks of both levels with a bad input, the bench's
first-cycle checks after a reset with a bad input (`make bench-reset-bad`),
and `signoff run --early` on the placed slice and on the top's netlist, and
ends with a count of passed and failed checks.

Other targets: `make slice-place`, `slice-cts`, `slice-views`, `top-place`,
`slice-record`, `top-record` (`make help` lists them). `make top-eco` runs
the ECO stage (flow/lib/eco.tcl) on the top's routed database, in rounds
that route only the changed nets again; like the stages before it, it runs
again only when the content of its inputs changes (the base routed
database, the ECO scripts and settings; their checksum is kept in
eco/inputs.sha1), and `FORCE=eco` redoes it. `make top-signoff-files` gives
sign-off the eco variant only where it is no worse in any figure that the
stage measures and better in one, and `make scan-shift` simulates the
variant so chosen. `make handoff` writes the hand-off views (GDS, LEF
abstract, late and early Liberty at SS and FF, netlists, SPEF and SDC) into
build/handoff, and `make handoff-check` reads them back against the layout
and flat timing, and `make port-slack` lists the worst slack of each port
group from the top's sign-off run. `make signoff` runs all of it from a
clean checkout, with the steps that read nothing of each other side by side
(the slice's sign-off run beside the top's flow, the base variant's finish
beside the ECO stage, the own checks, simulations and hand-off views beside
each other), and `make release` runs the same with the sign-off command's
release bars (`signoff run --release`) on both levels. Either writes its
process id to build/signoff.pid, and `make signoff-stop` ends that run and
every process under it by that id. NUM_CORES sets the threads of every step
(4 unless given). The run at 409689d (runs/signoff-409689d.rst) used
`make signoff NUM_CORES=14` on 15 cores and 47 GB: 39 minutes to the slice's
sign-off and the top's synthesis, 1 h 58 min to the top's routed database
and 4 h 6 min in all. On 15 cores at 2.0 GHz the second run at 9ff8f6e
took 3 h 55 min to the top's routed database, and a whole run there is
expected to take about 8 h. The flow runs
OpenROAD-flow-scripts underneath, from `$FLOW_HOME`, with this project's
floorplan, pin, power-grid, scan and clock scripts in `flow/`.

## Tools

- `signoff`, the sign-off command; only its SIGNOFF PASS signs a level off.
  Its limits are in `signoff/*.limits.toml` and open items in
  `signoff/pending`.
- Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts with
  the asap7 platform, Verilator, Python 3.11.

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan notes, review table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Python reference model |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | flow scripts and checks |
| `designs/`, `signoff/` | sign-off descriptions and limits |
| `runs/` | run table, run records, layout pictures |
