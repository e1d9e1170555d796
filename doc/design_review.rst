Design review
=============

The architecture was reviewed before design work started. The reviewers had
only the requirements and the architecture plan, worked concrete cases through
it and reported only faults that they could show with a failing case. Findings
shown by more than one reviewer were merged. DR-17 was found later, while the
specification was written, and is kept here with the others. Every fix below
is the one that the specification, the interface document and the floorplan
and clocking notes now state.

The last column names the testbench run (by its ``+test=`` name) or the flow
run that covers the finding, and its state at the release commit. The
release run (release-1.0, runs/release-1.0.rst) ran every testbench run on
the RTL of d25c5e7 and on both levels' synthesized and final netlists, and
its own checks read the layouts that it built.

.. list-table::
   :header-rows: 1
   :widths: 5 17 34 7 25 12

   * - item
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by, state
   * - DR-1
     - Scan cost grows with dead and misaligned entries
     - With one address for both banks, one full-height trapezoid per layer
       plus two-row features (480 entries) averages 123 read cycles a row, and
       row 63 reads 241 pairs. 16 live entries from an odd index need 9 reads.
     - serious
     - Each bank has its own address and a 256-bit live bitmap with
       find-next-set, so a row costs max(live even, live odd) read cycles.
     - closed: scan_cost (every tile 8 cycles a row) and workload pass,
       release-1.0
   * - DR-2
     - Layer-set reuse costs a ninth cycle per row
     - Pairs in cycles 0 to 7 write until cycle 10 and steps read until cycle
       18, while row k+2 reuses the set from cycle 16. A clear at row start
       either zeroes row k's operands or holds row k+2, giving 9 to 9.5
       cycles a row.
     - serious
     - Step 0 reads from cycle 4 after the row's last pair, and row k+2's
       first pair comes no earlier than 3 cycles before row k's last step.
       Untouched layers read 0 through the valid flags of DR-17, so no clear
       cycle is needed and a set is busy exactly 16 cycles.
     - closed: workload passes at 8.00 cycles a row, release-1.0
   * - DR-3
     - No safe cycle to switch configuration at a tile boundary
     - Row 63 of tile t issues its steps at about cycle 11 to 18 and its bias
       at about 29, after row 0 of tile t+1 has started at 8, so no single copy
       cycle serves both rows.
     - serious
     - Two working copies in the sequencer. Each row carries a tag for the
       copy that was working at its first record.
     - closed: commit_switch passes, release-1.0
   * - DR-4
     - Edge multiplier offset too narrow
     - 4r - top ranges over [-3, 255]. Top 5 at row 1 with slope +32 read as
       unsigned moves the left edge by 32 pixels, and a signed 8-bit offset
       wraps past 127.
     - serious
     - 24 x 9 signed multiply on d = 4r - top.
     - closed: edges passes, release-1.0
   * - DR-5
     - Row table off by one row
     - Taking the first index with top at or below row r as the tail loses
       the first row of every trapezoid (top subrow 2 is never read). The
       other reading loses row 63.
     - serious
     - Entry r is the first index with top > 4r + 3. The tile-end beat fills
       the rest with the count.
     - closed: edges passes, release-1.0
   * - DR-6
     - Layer pairing completes two pairs in one cycle
     - Spans in the order L0 L1 L2 L3 repeated complete the L0 and L1 pairs
       together in the third read cycle. One holding register per layer with
       one issue a cycle drops a span or stalls to 10 to 12 cycles a row.
     - serious
     - A queue of completed pairs ahead of the sequencer, with a stall to the
       scanner and edge generator while it is full.
     - closed: workload, backpressure and scan_cost (odd tiles) pass,
       release-1.0
   * - DR-7
     - Merged commit tears the program
     - Commit C1 waits, program P2 is written and committed, then steps 0 to 3
       of P3 are written. C1's completion copies a mix of P2 and P3.
     - serious
     - A commit while one is outstanding snapshots staging into the pending
       set, which replaces any earlier pending copy.
     - closed: commit_switch and commit_reset pass, release-1.0
   * - DR-8
     - Stale entry read on an odd tile count
     - A one-trapezoid tile loaded after a two-trapezoid tile reads bank 1
       address 0, which still holds the old index 1.
     - serious
     - No index at or above the tile's count is read. Bitmaps are set only
       for loaded entries.
     - closed: stripes and reset_core pass, release-1.0
   * - DR-9
     - Slice outline sized from synthesized area
     - 2,400 um2 synthesized over a 4,150 um2 core gives 62 to 75% once the
       scan swap (+115 um2) and the 8 to 24% growth to routing are added.
     - serious
     - The core is sized from the routed estimate, about 5,000 um2 (56 x 90
       um), and 58% is held on the routed slice.
     - closed: slice utilization check 59.5% on the routed slice of
       slice-signoff-5 (own checks 76411ed and release-1.0), floorplan check
       in CI
   * - DR-10
     - Clock insertion budget ignores derate, skew unbudgeted at FF
     - 200 + 380 = 580 ps becomes 609 ps with the 5% late derate. At FF the
       cells speed up by 0.54 while the trunk wire does not, so a tree
       balanced at SS shows 43 to 113 ps of skew.
     - serious
     - 190 ps in the slice and 360 ps in the top before derate (578 ps with
       it). Top flops are tapped at the trunk's far end. Skew is budgeted at
       80 ps at SS and FF.
     - closed: the clock-tree check reads 557.7 ps at SS against 600 ps,
       with skew 64.5 ps at SS and 55.8 ps at FF (own checks 76411ed and
       release-1.0). The flat skew exceeds the plan's 80 ps budget at
       neither corner there. On eco10, a scratch ECO database of e8a4ffb
       (runs/eco-e8a4ffb.rst), it reads 85.9 ps at SS, over that budget
       and within the specification's 100 ps.
   * - DR-11
     - Port registers outside sign-off's clock window
     - ``trap_`` registers at the corner and ``cov_`` registers 450 um east
       can differ by 100 ps inside the skew budget, while sign-off holds port
       registers within 47 ps of their mean.
     - serious
     - ``trap_`` and ``cov_`` registers within 25 ps of their mean arrival
       at every corner.
     - closed: sign-off clocks check passes, release-1.0, and the
       clock-tree check reads 16.4 ps at SS and 17.0 ps at FF against 25 ps
       (own checks 76411ed and release-1.0), after the ECO stage took the
       delay buffers out of ten beat register groups (27.0 ps at FF before)
   * - DR-12
     - SRAM hold would need about 4,600 buffers
     - 922 SRAM inputs with a 50 ps hold need about five buffers each.
     - minor
     - SRAM clock pins are tapped about 50 ps ahead of the flops around them.
     - closed, an estimate: the SRAM inputs meet hold at every corner, and
       the top's worst hold is +12.0 ps at FF (a clk_cfg scan hop),
       release-1.0
   * - DR-13
     - Seam hold and flat hold margin
     - Seam hold at FF leaves about 13 ps for skew between neighbouring
       slices, and flat timing reads block hold 4 to 6 ps worse.
     - minor
     - Hold buffers inside the slice by its seam pins, and 10 ps of hold
       margin in the slice.
     - closed: flat hold +28.7 ps at SS and +12.0 ps at FF (own checks
       76411ed and release-1.0), slice hold +13.1 ps at FF (slice-signoff-5)
   * - DR-14
     - Core reset silently drops the configuration
     - After a core reset alone the configuration side still shows the last
       commit as applied.
     - minor
     - STATUS.CONFIGURED, cleared by a core reset. Software commits again
       while it is 0.
     - closed: reset_core passes, release-1.0
   * - DR-15
     - Ring slot numbering, stripe-end bias, step count 0
     - 64 mod 3 = 1 puts the next tile's row 0 on row 63's ring slot if the
       counter restarts per tile. A stripe's last row needs one more bias
       strobe. A step count of 0 never writes a combined row and stalls the
       ring interlock.
     - minor
     - The ring counter runs through the stripe, the sequencer issues one more
       bias strobe at a stripe's end, and a commit with step count 0 is
       refused with ERR_COMMIT.
     - closed: stripes and commit_reset pass, release-1.0
   * - DR-16
     - Reset lag, scan exit, SRAM model, pin access at the west edge
     - Reset takes effect two cycles after the pin. After scan a random
       request flop can copy a random held set. The kit's SRAM model ORs
       writes and drives X after ce_in falls. SRAMs at the west edge block M1
       to M4 under the ``trap_`` pins.
     - minor
     - The interface states the lag and that both resets follow scan shift.
       Every simulation uses the project's SRAM model, and read data is
       registered at once with a skid register for a stalled scanner. Free
       logic columns stay at the west and east edges.
     - closed: reset_core, reset_cfg and backpressure pass (release-1.0),
       scan shift through all 12 chains passes (top-cts-3), make xcheck
       passes (e2f9307), floorplan check in CI
   * - DR-17
     - One-bit row tag aliases at row k+4
     - A layer is written in row k and has no span in rows k+2 and k+4. The
       tag repeats every four rows, so row k+4 reads row k's stale value.
     - serious
     - A valid flag per layer entry, which reads 0 when clear. The pair that
       carries bc_pair_first clears the other flags of its set (all four in a
       row without spans), and the sequencer sends it for every row.
     - closed: workload, programs, reset_core and stripes (layer_sets part)
       pass, release-1.0

Second review
-------------

A second review of the plan found five more cases by reading the plan and the
requirements. Each got a directed test in the testbench, which ran on the
design as it stood before any fix. R2-1 had already been fixed as DR-17 and
R2-3 was already built the way the review asks, but every case held for the
plan. R2-6 was found by the directed tests of R2-4.

.. list-table::
   :header-rows: 1
   :widths: 5 17 34 7 25 12

   * - item
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by, state
   * - R2-1
     - One-bit row tag brings back stale coverage
     - As DR-17: a layer ends in row k and has no span in k+2 and k+4, whose
       tag matches row k's again.
     - serious
     - Already fixed by the valid flags of DR-17.
     - closed: stripes, layer_sets part, passes, release-1.0
   * - R2-2
     - Loader drops trapezoids when a commit raises the layer count
     - Tile A runs with 2 layers, a four-layer program is committed for
       tile B, and B's layers 2 and 3 are dropped at load, because the
       loader checks the layer count of a copy that B is not rasterized with.
     - serious
     - The loader stores every trapezoid. Each tile takes the newest
       committed configuration when its row 0 starts, and the edge generator
       drops and flags layers at or above that tile's layer count.
     - closed: commit_switch (commit_layer_count part, failed before the fix)
       and limits pass, release-1.0
   * - R2-3
     - Configuration switch tied to a span pair that empty rows lack
     - Tile B's first trapezoid starts in row 10, so rows 0 to 9 have no span
       pair to switch on, and a wholly empty tile never switches.
     - serious
     - The switch happens at the start of row 0 of the next tile, with or
       without spans, and every row of the tile uses that copy. The RTL
       already switched at row 0's first record; the specification and the
       model now say so.
     - closed: commit_switch, commit_without_spans part, passes,
       release-1.0
   * - R2-4
     - Fixed even and odd banks halve the row rate
     - Rows 0 to 15 each start a trapezoid that reaches the tile's bottom at
       an even index, so rows 17 to 63 hold 16 live entries in one bank and
       take 16 cycles.
     - serious
     - A register list of 16 slots holds the entries that stay live past
       their first row, so the banks read only newly started entries.
     - closed: scan_cost bank and rise tiles at 8.00 cycles a row (16.00
       and 10.38 before), release-1.0
   * - R2-5
     - Entries ending on a row boundary are read a row too long
     - 512 trapezoids in groups of 16, each two rows high. The plan clears an
       entry in the row that holds its bottom, so every second row reads 32
       entries.
     - moderate
     - The design cleared entries in their last row already, but an entry
       picked in a row's last two cycles was read again in the next row
       (9.00 cycles a row, 10 at most). Every bank read now takes a list
       slot when it is picked and leaves its bitmap at once.
     - closed: scan_cost group tile at 8.00 (9.00 before), release-1.0
   * - R2-6
     - Odd span counts cost the pairing a drain cycle
     - Rows with 4, 4, 4 and 3 spans per layer leave one single at the row's
       end, which drained in a cycle of its own while the next row waited:
       9 cycles a row.
     - serious
     - The row's last cycle sends its lowest leftover single in the free
       place of the queue. A trapezoid that covers nothing took a read lane,
       which could leave two singles at a row's end and a drain cycle, so
       such trapezoids are no longer stored or read.
     - closed: scan_cost odd15 and odd13 tiles at 8.00 (9.00 before),
       release-1.0; emptyA and emptyB tiles at 8.00 (8.20 and 8.12
       before), ee771f0 (runs/reset_and_empty.rst)

