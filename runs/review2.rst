Second review: directed tests, fixes and their timing
=====================================================

The second review's five cases (R2-1 to R2-5 in doc/design_review.rst) each
got a directed test, appended to the bench run that fits it, since the design
description allows twelve runs. The tests ran on the RTL as committed at ce54657 (unchanged through the
freeze commit d8a2a16) and again after each fix, through
``signoff run signoff/bbe.toml --only bench``.

======================= ===================== ============================== ============================
case                    run, part             before the fixes               after
======================= ===================== ============================== ============================
R2-1 stale row tag      stripes, layer_sets   passes                         passes
R2-2 layer count        commit_switch,        fails: tile 1 row 1, pixel 6   passes
                        commit_layer_count    expected 6 got 0
R2-3 empty first rows   commit_switch,        passes                         passes
                        commit_without_spans
R2-4 bank imbalance     scan_cost, bank and   16.00 and 10.38 cycles a row   8.00 and 8.00
                        rise tiles
R2-5 row boundary       scan_cost, group      9.00 cycles a row, 10 at most  8.00
R2-6 odd span count     scan_cost, odd15 and  9.00 and 9.00                  8.00 and 8.00
                        odd13 tiles
======================= ===================== ============================== ============================

The case 1 and case 3 tests were checked against scratch copies of the RTL
with the fault put back (a one-bit tag, a switch at the first span pair):
both fail, at tile 0 row 5 (expected 0, got 16) and at tile 1 row 0
(expected 16, got 0). R2-6 came out of the case 4 tile: a trace of the pairing
showed each row with an odd span count spending a ninth cycle to drain its
last single.

Function after the fixes
------------------------

``signoff run signoff/bbe.toml --only bench,coverage,mutants -j 4`` on the
final RTL: bench 16 of 16, lines 100%, branches 99.75%, mutants 29 of 30 and
20 of 20 in control. The survivor is the known one in bbe_slice_max3.sv
(runs/mutants.rst). make xcheck passes (422 clk_core cycles, 0 failures).

Timing of the fixes
-------------------

The register list and the per-tile switch first placed far from 941 ps. The
top was taken through synthesis and placement in a scratch work area after
each restructuring (SS, 5% derate, 30 ps uncertainty, placement parasitics):

========================================== ========== ============ =========================================
RTL                                        WNS (ps)   TNS (ps)     worst endpoints
========================================== ========== ============ =========================================
first working fixes                        -317.1     -281,135     scanner next_row_limit, bank bitmaps,
                                                                   list state and slots, edge generator,
                                                                   sequencer program copies
restructured, without the table_first flag -2.9       -5.6         table_row[0], one bank candidates bit
restructured, as committed                 -34.5      -97.8        bank none and few counts, cov_valid
========================================== ========== ============ =========================================

The restructuring registers the row table's index one step ahead, keeps the
limit as the raw entry and compares each bank's own half, carries "same
tile" and "same row" flags through the scanner's tag pipeline in place of
compares, registers the last-row compare at the SRAM output, writes a list
slot's trapezoid one cycle after its last row returns, and moves the working
layer count and copy index into the edge generator, with the sequencer's
copy written one cycle after the switch. A cycle-by-cycle trace of every
item, record and switch matched the RTL before the restructuring on all
twelve bench runs.

Open
----

- The committed RTL places at -34.5 ps (bank none and few counts from the
  row mask, -34.5, -26.1, -19.7 and -1.8 ps, and cov_valid at -15.7 ps). The
  same logic placed at +3.1 ps in another synthesis, so the figure moves by
  about 35 ps from run to run. Counting from the table limits and a
  registered count of refused entries, not the row mask, is the next step.
- These fixes came after RTL freeze. The top's layout and sign-off run are
  those of the frozen RTL (runs/top_clock.rst, runs/top_route.rst) and do not
  contain them.
- The top grew from 55,516 to 56,065 cells in synthesis with the
  restructuring, and the list's sixteen slots add about 11,600 cells to the
  feeder against the first pass.
