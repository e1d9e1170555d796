# Kirtle-BBE

Kirtle-BBE is the pixel-bitmap boolean and bias engine of a multibeam mask
writer's rasterizer die, in ASAP7 at 941 ps (1.0625 GHz at SS). It takes a
stream of trapezoids for one 64-pixel stripe band, rasterizes up to four
layers into 5-bit coverage pixels, combines them with a boolean program of up
to eight steps, applies a 3 x 3 bias window and sends finished rows to the
beam data path. The top level `bbe` holds the feeder, the sequencer, the
output buffer, the configuration block and nine SRAMs; eight copies of the
hardened block `bbe_slice` own eight pixel columns each.

<img src="runs/bbe_route4.png" width="560" alt="bbe routed: eight slices along the north edge, trapezoid SRAMs at the west and output SRAMs at the east of the south band">

The design is not signed off. The slice `bbe_slice` is routed to GDS and
signed off: its whole sign-off run on the corrected limits (slice-signoff-5,
at 92d384c) ends in SIGNOFF PASS with 28 checks passed. The top `bbe` is
routed to GDS in its fourth layout (top-route-4, RTL of d25c5e7), and one
round of the ECO stage gives the variant that sign-off reads (top-eco-4).
Its whole sign-off run, top-signoff-5 (at bf38cbc), passes 28 checks,
among them setup and hold at every corner, IR drop, routing, DRC, LVS,
clocks, levels, size and the bench. Electrical stays open, with 8 signal
pins over the 320 ps slew limit at SS (worst 330 ps). The run's record check
failed on one figure, the power, which the run before (top-signoff-4)
had written to runs/signoff.csv while the slice's own report was being
rewritten; the figure was renewed by a power-only run (runs/top_route.rst). The project's own checks pass except the port-register
window at FF: the trap\_ registers lie 27.0 ps from the top flops' mean
against 25 ps. Both misses stand in `signoff/pending` with their figures.

RTL freeze is at d8a2a16, whose RTL is that of ce54657. e2f9307 changed the
feeder and the sequencer after the freeze, with the second design review
(doc/design_review.rst, R2-1 to R2-6) as its reason, and d25c5e7 keeps the
scan list's count flags as registers (a retiming proved equal by
k-induction), with the top's worst setup path in top-signoff-2 as its
reason. The slice's RTL is the same in all of them.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| sustained row time | at most 8 cycles | 8.00 cycles | bench `+test=workload`, top-signoff-5 (bf38cbc) |
| review tiles (DR-1, R2-4 to R2-6) | 8 cycles a row | 8.00 for all thirteen tiles | bench `+test=scan_cost`, top-signoff-5 (bf38cbc) |
| setup at SS, 5% OCV, 30 ps uncertainty | met | slice +20.5 ps; top +0.2 ps (sign-off); flat across both levels +0.2 ps | slice-signoff-5, top-signoff-5, own flat timing on top-signoff-4 (92d384c) |
| hold at SS and FF | met | slice +36.3 ps at SS, +13.1 ps at FF; top +10.2 ps at FF (sign-off); flat +29.0 ps at SS, +10.2 ps at FF | slice-signoff-5, top-signoff-5, own flat timing on top-signoff-4 (92d384c) |
| slice utilization | 58% routed | 59.5% routed | slice-signoff-5, own check (92d384c) |
| channels between slices | at most 12 um | 9.65 and 10.22 um | top-route-4, channel width check (92d384c) |
| clock insertion, corner pin to flop | at most 600 ps | 557.9 ps at SS with the 5% derate, across both levels | own clock-tree check on top-signoff-4 (92d384c) |
| clock skew | at most 100 ps | 64.7 ps at SS, 56.1 ps at FF across both levels | own clock-tree check (92d384c) |
| port registers | within 25 ps of their mean | 24.8 ps at SS; 27.0 ps at FF: over | own clock-tree check (92d384c) |
| SLVT share | at most 32% | slice 18.0%, top 9.2%, engine 14.5% routed | own check (92d384c) |
| static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.28%; top 1.22% on VDD, 1.41% on VSS | slice-signoff-5, top-signoff-5 |
| slew at every corner | within the Liberty limit | slice clean; top 8 pins over 320 ps at SS (worst 330 ps), clean at TT and FF | top-signoff-5 |
| planned size | slice 10,000 cells, top 52,000 | slice 9,537; top within the size check | slice-signoff-5, top-signoff-5 |
| die area | slice at most 2,960 um2, top at most 71,000 um2 | 2,886.8 and 68,634 um2 | slice-signoff-5, top-signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 20, slice 30 and 18; the three survivors are shown equivalent at the engine's ports | runs/mutants.rst (c4eba66) |
| coverage | 90% lines and branches | top 100% lines, 99.75% branches; slice 100% and 100% | make ci (e2f9307) |

Figures on SRAM paths rest on the SRAMs' typical-only Liberty and are
estimates. The run records are in [runs/](runs/index.rst); runs/top_clock.rst
has the top's clock tree, runs/review2.rst the second review's fixes and
runs/own_checks.rst the project's own checks and the scan shift simulation.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the slice flow through placement and the top's through its floorplan,
the floorplan and scan checks of both levels with a bad input, and
`signoff run --early` on the placed slice and on the top's netlist, and ends
with a count of passed and failed checks.

Other targets: `make slice-place`, `slice-cts`, `slice-views`, `top-place`,
`slice-record`, `top-record` (`make help` lists them). `make top-eco` runs
the ECO stage (flow/lib/eco.tcl) on the top's routed database, in rounds
that route only the changed nets again, and `make top-signoff-files` gives
sign-off the eco variant only where it is no worse in any figure that the
stage measures and better in one. `make handoff` writes the hand-off views
(GDS, LEF abstract, SS and FF Liberty, netlists, SPEF and SDC) into
build/handoff, and `make handoff-check` reads them back against the layout
and flat timing. `make signoff` runs all of it from a clean checkout. The
flow runs OpenROAD-flow-scripts underneath, from `$FLOW_HOME`, with this
project's floorplan, pin, power-grid, scan and clock scripts in `flow/`.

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
