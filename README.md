# Kirtle-BBE

Kirtle-BBE is the pixel-bitmap boolean and bias engine of a multibeam mask
writer's rasterizer die, in ASAP7 at 941 ps (1.0625 GHz at SS). It takes a
stream of trapezoids for one 64-pixel stripe band, rasterizes up to four
layers into 5-bit coverage pixels, combines them with a boolean program of up
to eight steps, applies a 3 x 3 bias window and sends finished rows to the
beam data path. The top level `bbe` holds the feeder, the sequencer, the
output buffer, the configuration block and nine SRAMs; eight copies of the
hardened block `bbe_slice` own eight pixel columns each.

<img src="runs/bbe_route2.png" width="560" alt="bbe routed: eight slices along the north edge, trapezoid SRAMs at the west and output SRAMs at the east of the south band">

The design is not signed off. The slice `bbe_slice` is routed to GDS and
signed off: its whole sign-off run at d8a2a16 ends in SIGNOFF PASS (26 checks
passed, eight not applicable). The top `bbe` is routed to GDS on the slice's
final views with its second clock tree. Its whole sign-off run at d8a2a16 was
still running at the end of the session: setup passes at every corner and
mode, LVS, equivalence and gate-level simulation pass, and the misses
reported so far are listed in `signoff/pending` (hold -2.4 ps at FF on one
input, the top's missing scan_en tree, clock slew on 60 pins at TT, and
configuration entries for crossings and unused register bits not yet
written). The top misses the 600 ps insertion limit at 642.9 ps.

RTL freeze is at d8a2a16, whose RTL is that of ce54657. The top's layout and
the slice's sign-off run are of that RTL. e2f9307 changed the feeder and the
sequencer after the freeze, with the second design review (doc/design_review.rst,
R2-1 to R2-6) as its reason; the top has not been laid out again with it.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| sustained row time | at most 8 cycles | 8.00 cycles | bench `+test=workload` (e2f9307) |
| review tiles (DR-1, R2-4 to R2-6) | 8 cycles a row | 8.00 for all thirteen tiles | bench `+test=scan_cost` (e2f9307) |
| setup at SS, 5% OCV, 30 ps uncertainty | met | slice +20.5 ps (sign-off); top met at every corner and mode (sign-off slack check); flat across both levels +5.0 ps | slice-signoff-2, top-signoff-1, own flat timing (d8a2a16) |
| hold at SS and FF | met | slice +36.3 ps at SS, +13.1 ps at FF (sign-off); top -2.4 ps at FF on trap_data[9], 2 of 19,400 endpoints; flat +17.0 ps at SS, -0.9 ps at FF | slice-signoff-2, top-signoff-1, own flat timing (d8a2a16) |
| slice utilization | 58% routed | 59.5% routed | slice-route-3 (f2a7b3a) |
| channels between slices | at most 12 um | 9.65 and 10.22 um | top-cts-2 (d8a2a16), channel width check |
| clock insertion, corner pin to flop | at most 600 ps | 642.9 ps at SS with the 5% derate, across both levels: over | own clock-tree check on the routed layouts (d8a2a16) |
| clock skew | at most 100 ps | 58.1 ps at SS, 55.4 ps at FF across both levels | own clock-tree check (d8a2a16) |
| port registers | within 25 ps of their mean | 18.8 ps at SS, 19.4 ps at FF | own clock-tree check (d8a2a16) |
| SLVT share | at most 32% | slice 17.1% routed, top 8.5% after its tree | slice-route-3 (f2a7b3a), top-cts-2 (d8a2a16) |
| static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.28% (sign-off); top not reported yet | slice-signoff-2 (d8a2a16) |
| slice size | about 22,000 cells | 9,537 cells | make slice-synth (c40adb7) |
| top's own size | about 14,000 cells | 42,437 cells at freeze; the second review's scanner list adds about 11,600 | make top-synth (0305318), runs/review2.rst |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 20, slice 30 and 18 | make ci (e2f9307) |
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
`slice-record`, `top-record` (`make help` lists them). The flow runs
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
