Kirtle-BBE specification
========================

The engine turns a stream of trapezoids into 5-bit coverage pixels for one
64-pixel stripe band. For every pixel row it rasterizes up to four layers,
combines them with a boolean program of up to eight steps, applies a 3 x 3
bias window and writes the row to an output buffer that feeds the beam data
path. It runs on clk_core at 941 ps (1.0625 GHz at SS, 0.63 V, 100 C). The
ports, registers and data formats are defined in the interface document, and
this document describes how the engine produces them.

The engine is a two-level hierarchy. The top level ``bbe`` holds the feeder,
the sequencer, the broadcast repeater, the output buffer, the configuration
block and nine SRAMs. Eight copies of the hardened block ``bbe_slice`` each own
8 pixel columns: slice ``i`` holds columns ``8i`` to ``8i + 7`` and slice 0 sits
at the west end.

Units
-----

============== ============================================= =====================
unit           function                                      module
============== ============================================= =====================
loader         input register, trapezoid SRAM writes,        bbe_loader
               row tables, input checks
scanner        per-bank live bitmaps, find-next-set reads    bbe_scanner
               and a 16-entry register list
edge generator four subrow edges per trapezoid, layer check  bbe_edge_gen
layer pairing  holding registers and pair queue              bbe_pairing
sequencer      row schedule, interlocks, working copies      bbe_sequencer
repeater       broadcast register bank                       bbe_repeater
output buffer  row registers, five SRAMs, ``cov_`` stream    bbe_out_buffer
configuration  registers, commit handshake, status           bbe_config
slice          rasterizer, register file, boolean, bias      bbe_slice
============== ============================================= =====================

SRAMs, clock gates and synchronizers are used only through the wrappers
``bbe_sram_256x128``, ``bbe_sram_256x64``, ``bbe_clock_gate`` and ``bbe_sync``.

Sizing parameter
----------------

The feeder reads two trapezoids a cycle and the slices accumulate two spans a
cycle. We keep spans per cycle at 2. The 1-span option halves the edge
generator but doubles the row time, and it is kept in reserve for an area
overrun at trial synthesis (see the size record in runs/).

Slice
-----

Slice ports
~~~~~~~~~~~

Every input is registered at the pin (stage P0), and every output comes from a
register at the pin. All ``bc_`` inputs are driven by the top's repeater
registers, so all eight slices see each field in the same cycle.

================ ===== === ===============================================================
port             width dir function
================ ===== === ===============================================================
clk_core         1     in  clock
rst_core_n       1     in  synchronous reset, active low, already synchronized at the top
slice_index      3     in  slice number, tied at the top
bc_pair_valid    1     in  a span pair is present
bc_pair_first    1     in  first pair of a row, with or without bc_pair_valid
bc_pair_entry    3     in  layer entry: set in bit 2, layer in bits 1:0
bc_pair_edges    240   in  two spans of four subrows, 15-bit edges (below)
bc_step_valid    1     in  a boolean step is present
bc_step_op       2     in  0 OR, 1 AND, 2 AND-NOT, 3 XOR
bc_step_a        4     in  register file entry of operand a
bc_step_b        4     in  register file entry of operand b
bc_step_dst      4     in  register file entry written
bc_step_last     1     in  this step writes a combined row (dst is a ring entry)
bc_bias_valid    1     in  bias strobe
bc_bias_above    2     in  ring index of the row above
bc_bias_centre   2     in  ring index of the centre row
bc_bias_below    2     in  ring index of the row below
bc_bias_mode     3     in  bit 0 on, bit 1 plus, bit 2 erode
row_out          40    out biased row, pixel ``p`` in bits ``5p + 4`` to ``5p``
west_in          5     in  column 7 of the west neighbour's combined row
west_out         5     out column 0 of this slice's combined row
east_in          5     in  column 0 of the east neighbour's combined row
east_out         5     out column 7 of this slice's combined row
scan_en          1     in  scan shift enable
scan_in          1     in  scan chain input
scan_out         1     out scan chain output
================ ===== === ===============================================================

In bc_pair_edges, span ``j`` (0 or 1) and subrow ``q`` (0 to 3) of the row
have their left edge in bits ``(8j + 2q) * 15`` upward and their right edge in
bits ``(8j + 2q + 1) * 15`` upward. Edges are in tile coordinates, 0 to 16384.
An absent or empty span has both edges 0.

Register file
~~~~~~~~~~~~~

The register file has 16 entries of 8 pixels x 5 bits in flip-flops, with
standard-cell read multiplexers.

======== ======================================================
entries  use
======== ======================================================
0 to 3   layer set 0 (layers 0 to 3), each with a valid flag
4 to 7   layer set 1, each with a valid flag
8 to 12  temporaries T0 to T4
13 to 15 ring of the last three combined rows (ring index 0 to 2)
======== ======================================================

A layer entry whose valid flag is 0 reads as 0 on every port. Every stored
value lies in 0 to 16.

========== =============== ===================================
port       user            entries
========== =============== ===================================
R0, W0     accumulate      layer sets
R1, R2, W1 boolean step    R: any entry, W: 8 to 15
R3, R4, R5 bias window     ring
========== =============== ===================================

W0 and W1 never address the same entry.

Pipeline
~~~~~~~~

Cycle 0 below is the cycle in which a ``bc_`` field sits in the slice's input
register.

===== ========================================================================
stage work on a span pair
===== ========================================================================
P0    input registers
P1    per edge: subtract the slice base ``2048 * slice_index``, clamp to
      [0, 2048], decode to a 32-bit thermometer over the slice's 32 sample
      centres (centre ``k`` at ``64 k + 32``)
P2    per pixel and span: popcount of the covered centres over four subrows
      (0 to 16); sum of the two spans (0 to 32)
P3    accumulate: saturating add into the layer entry, written at the end of
      the cycle
===== ========================================================================

- A pair in cycle 0 writes its entry at the end of cycle 3. Pairs to the same
  entry in consecutive cycles accumulate correctly: R0 is read a stage early
  and a bypass register supplies the value just written, so the loop is the
  5-bit saturating add and one 2:1 multiplexer.
- A pair with bc_pair_first accumulates into 0 and, at the end of cycle 3,
  clears the valid flags of the other three entries of its set. With
  bc_pair_valid at 0 it clears all four. The sequencer sends bc_pair_first
  for every row, also for a row without spans.
- The next pair reads R0 early, in cycle 3, before that clear has landed, so
  the clear is passed forward to its read: a pair that follows a first pair of
  the same set reads its entry as 0 unless the first pair wrote it.
- A step in cycle 0 reads its operands in cycle 0 and writes dst at the end
  of cycle 0. A step in cycle 1 reads that result. A step can read a layer
  entry from cycle 4 after the last pair of its row.
- A step with bc_step_last writes the combined row into a ring entry. Column 0
  of that row is on west_out and column 7 on east_out from cycle 1. The
  neighbour registers west_in and east_in at its pin in cycle 2 and writes
  them into its halo registers, one per ring index and side, at the end of
  cycle 2. Halo data can be read from cycle 3, two cycles inside the four that
  lockstep allows. At the top, slice 0's west_out returns to its own west_in and
  slice 7's east_out to its own east_in, so the halo past the stripe's edge
  holds the edge pixel, which is the padding the bias window needs.
- A bias strobe in cycle 0 reads three ring rows and the matching halo
  registers in cycle 0. row_out shows the biased row from cycle 2 and holds it
  until the result of the next strobe.
- Bias mode ``on = 0`` passes the centre row. Otherwise the window is the 3 x 3
  square (``plus = 0``) or the plus, and the result is its maximum
  (``erode = 0``) or its minimum.

The slice has no stalls and no handshakes. It relies on the sequencer for the
ordering rules of the next section.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered at its pin, and every top-level register that
meets it (the repeater, the row register beside the output SRAMs, the
neighbouring slice's seam register) is one wire hop away. So the top owns the
wire and the slice owns only pin to register or register to pin. We split the
hop from the top floorplan:

================================ =================================================
item                             figure
================================ =================================================
hop                              941 - 30 ps uncertainty = 911 ps
longest top wire                 slice 0 row_out to the output registers, 430 um
broadcast wire                   repeater at mid-width to the farthest slice, 220 um
top share                        about 260 ps of repeated wire at 0.6 ps/um, 40 ps
                                 setup and 80 ps of flat skew: about 380 ps
budget given to the top          600 ps (input and output delay of the slice)
left to the slice                941 - 600 = 341 ps, 311 ps after uncertainty
================================ =================================================

The minimum input and output delays are 0, counted from the mean clock
arrival, so the slice absorbs all hold at its pins with its 10 ps hold margin.
In shift every slice port has 4.0 ns, as every top-level port has.

Top level
---------

Loader and row tables
~~~~~~~~~~~~~~~~~~~~~

trap_data is registered at the west edge. The trapezoids of a tile that pass
the checks below and cover at least one subrow are written into the loading
pair of trapezoid SRAMs at consecutive indices, index ``i`` to bank ``i % 2``
at address ``i / 2``. The two pairs alternate: one loads while the other is
rasterized. trap_ready is 1 except while both pairs hold a tile, and during a
core reset; its register is 1 in reset, so the port takes a beat in the first
cycle after one.

The loader checks each beat for overflow and sort order only. It has no
layer check, because the configuration that a tile will run with is not known
while the tile loads, so every trapezoid that passes both checks counts
toward the 512 and becomes the reference top. The layer is checked in the
edge generator.

A trapezoid with ``bottom <= top`` draws nothing, so it is counted and sets
the reference top but is not written: no row spends a read on it. The loader
keeps a layer mask of such trapezoids for each pair, a bit for each of layers
1 to 3, and the edge generator checks it as the tile enters. The scanner
passes only layer bits 1:0 on, so layers 4 to 7, which are above every layer
count, are handled here too: such a trapezoid is treated as one that covers
nothing, and sets ERR_LAYER as it is taken.

Each SRAM word holds the beat in bits 103:0 and the trapezoid's last pixel
row, ``(bottom - 1) >> 2`` limited to 63, in bits 109:104. Bits 127:110 are
0.

Each pair has a row table of 64 entries of 10 bits. Entry ``r`` holds the
first stored index whose top subrow is greater than ``4r + 3``, which ends
the candidates of row ``r``. The tile-end beat fills the entries not yet set
with the tile's stored count. The scanner never reads an index at or above
that count, so no stale entry of an earlier tile is rasterized.

Scanner
~~~~~~~

Each bank of the raster pair has its own address and a live bitmap of 256
bits, set for every loaded entry when the pair becomes the raster pair. Beside
the banks, a register list of 16 slots holds entries that were read in an
earlier row. A cycle has two read lanes. Lane ``b`` reads bank ``b`` while that
bank has candidates for the row (its live entries below the row table's tail,
found by a find-next-set), and reads the list otherwise, which gives the two
lowest ready slots. SRAM and list read data are registered in the cycle after
the read, and a stalled scanner keeps its read in a skid register. A row with
``T`` live entries (trapezoids that cover nothing are never among them), of which ``E`` and ``O`` are read from the even and odd
bank, costs ``max(E, O, ceil(T / 2))`` read cycles. A short row whose list
entries still wait for their SRAM word can take up to two cycles more.

Every bank read before row 63 asks for a free slot in the cycle it is picked,
because no entry continues past row 63. A granted entry leaves its bitmap at
once and waits in its slot until its SRAM word reaches the data stage, three
cycles later. The word's last-row field then frees the slot if the entry ends
in that row, and otherwise fills it for the next rows. A
list entry read in its last row frees its slot one cycle after the read, once
its data has been read out. A read that was refused a slot leaves its bitmap
when its word shows that it ends. If it continues, it takes a free slot at
that point, provided its row is still being scanned. A new tile empties the
list.

We size the list at 16 slots. From the fourth cycle of a row on, the slots hold
only entries that are live in that row, so with at most 16 live entries a slot
is always free. A refusal can only happen in the first three cycles, while up
to six slots still hold the previous row's last picks. Such a row has at least
11 entries and lasts at least 6 cycles, so the refused entry takes a slot
before the row ends. While no row has more than 16 live entries, the banks
therefore read only newly started entries. These lie at consecutive indices
and split between the banks within one, so a row of at most 16 entries takes
at most 8 read cycles. With 8 slots the list can be full of entries that end in
the current row while the row's continuing entries are refused, and a bank can
then hold more than 8 entries of the next row. The cycle model
(model/schedule.py) found such rows taking 9 cycles.

Above 16 live entries, refused entries stay in their banks. An entry refused
and picked in one of the last three cycles of a row can be read once more at
the start of the next row, where it gets both edges 0.

Edge generator
~~~~~~~~~~~~~~

For each trapezoid read in row ``r``, ``d = 4r - top`` lies in [-3, 255] and
fits a 9-bit signed operand. Each edge takes one 24 x 9 signed multiply
``slope * d`` and three additions of ``slope`` for the subrows ``q = 1`` to 3,
all at full precision, then the shift, the sum with ``x`` and the clamp of the
interface document. A subrow outside ``top`` to ``bottom - 1`` gets both edges
0. Two trapezoids a cycle need four multipliers, pipelined over two stages.

The edge generator is also where a tile switches configuration and where
layers are checked, so both happen in item order:

- The first item of row 0 of a tile that it takes from the scanner switches
  the waiting configuration to working (see Configuration in clk_core). A row
  without reads still has one item, so every tile switches, also an empty one.
- In the next stage every trapezoid read is checked against the working layer
  count, which by then belongs to the item's own tile. A trapezoid at or above
  it loses its spans and sets ERR_LAYER. The same stage labels the item with
  the working copy, and the label goes with its spans into the records.
- The item that switches the configuration also checks the tile's mask of
  layers of trapezoids that cover nothing, which the scanner takes from the
  loader with the tile, against the tile's layer count, and sets ERR_LAYER
  for a layer at or above it.

Layer pairing
~~~~~~~~~~~~~

Each slice has one accumulate port, so both spans of a pair belong to one
layer. A holding register per layer keeps an unpaired span, and a pair is
issued when a second span of that layer arrives. Two pairs can complete in one
cycle, so a queue of completed pairs sits ahead of the sequencer. The scanner
and edge generator stall while the queue is full. The row's records reach the
sequencer in order, and the last record of a row is marked. A row with no
spans is sent as one record without a pair.

The singles left at the end of a row are sent as pairs with one empty span. A
row's last read cycle that completes fewer than two pairs sends the lowest
single in the same cycle, taken from its holding register or from the span
that made it. The other singles drain two a cycle in layer order, while the
next row's spans wait. A row with ``N`` spans read two a cycle therefore
enters the queue in ``ceil(N / 2) + ceil(L / 2)`` cycles, where ``L`` counts
the singles that its last cycle does not take. With at most four spans a layer
that is never more than 8 cycles, also for odd span counts such as 4, 4, 4, 3.
Every record carries the copy label of its row, and drained singles keep the
label of that row, not that of the next row's items already waiting.

Sequencer
~~~~~~~~~

The sequencer is the only scheduler of the slices. It issues span pairs,
boolean steps and bias strobes to all slices through the launch register and
the repeater, two cycles ahead of the slices' input registers, so offsets
between fields are kept as issued. Row ``k`` uses layer set ``k mod 2`` and
ring index ``k mod 3``, where ``k`` counts rows through the stripe, not the
tile, because 64 mod 3 is 1. In slice cycles it keeps these rules:

1. Step 0 of row ``k`` comes at least 4 cycles after the last pair of row
   ``k`` (the P0 to P3 depth).
2. The first pair of row ``k + 2``, which reuses the layer set of row ``k``,
   comes no earlier than 3 cycles before row ``k``'s last step, so its first
   write follows the last operand read of row ``k``.
3. The last step of row ``k + 1``, which overwrites ring index
   ``(k + 1) mod 3``, comes no earlier than the bias strobe of row ``k - 1``,
   the last reader of that index.
4. The bias strobe of row ``k`` comes at least 3 cycles after the last step of
   row ``k + 1`` (halo latency), or of row ``k`` at a stripe's end, where the
   row below is padded.
5. A row starts only with an output credit, that is, a free row in the output
   buffer counting the rows in flight.

Steps of successive rows do not overlap. With 8 pairs and 8 steps the layer set
of row ``k`` is busy for 16 cycles, two 8-cycle rows. A row slot lasts
``max(pair cycles, read cycles, program steps)`` when no other rule holds
it, and the sustained workload row takes 8 cycles.

The bias of row ``k`` uses ring index ``(k - 1) mod 3`` above and
``(k + 1) mod 3`` below, or ``k mod 3`` in place of a row outside the stripe.
At a stripe's end the sequencer issues one more bias strobe for the last row.

Row schedule
~~~~~~~~~~~~

The sequencer decides an issue in cycle ``t``. The launch register holds it in
``t + 1``, the repeater in ``t + 2`` and the slice's input register in
``t + 3``, for every ``bc_`` field alike. In issue cycles:

================================== ==============================================
event                              cycle
================================== ==============================================
pairs of row k                     one a cycle as records arrive, the first with
                                   bc_pair_first
step 0 of row k                    last pair of row k + 4 or later, then one step
                                   a cycle without gaps
bias strobe of row k - 1           last step of row k + 3
bias strobe of the stripe's        last step of that row + 4
last row
row_out captured beside the SRAMs  bias strobe + 4 (slice cycle 2), written into
                                   the output SRAMs one cycle later
================================== ==============================================

A row starts only while fewer than two started rows still owe steps, or while
exactly two do and the older is in its last three steps, which keeps rule 2.
The last steps of two rows are at least three cycles apart, which keeps rule 3
with the bias strobe at a fixed offset. In the sustained workload row ``k``'s
pairs run from cycle 0 to 7, its steps from 11 to 18 and row ``k - 1``'s bias
strobe at 21, and row ``k + 1`` starts at 8.

Configuration in clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~

A commit lands in the waiting copy, which becomes working when the first
item of a tile's row 0 enters the edge generator. That is before the tile's
first trapezoid is checked, so the layer check and the sequencer always see
the same copy for a row. An idle engine needs no earlier switch, because
nothing reads the working copy before the next tile's row 0.

There are two working copies of the program and bias mode, and a switch writes
the one not in use. The sequencer writes it one cycle after the switch, from a
register that holds the waiting copy of the switch cycle, so a commit that
lands in that cycle waits for the next tile. The tile's first record reaches
the sequencer at least four cycles later. Each row takes the copy label of its
first record, and the sequencer keeps it per layer set for the row's steps and
bias strobe. The copy that a switch overwrites belongs to the tile before
last, and its last reader is the bias strobe of that tile's row 63, which
follows the final step of the running tile's row 0. When the next tile's row 0
enters the edge generator, fewer than eight rows of the running tile are still
upstream of the sequencer (three edge generator stages and four queue entries,
with at least one item and one record a row). The running tile's row 0 has
finished its steps long before, and that strobe has been issued.

The working layer count and the working copy index exist only once, in the
edge generator beside its check, because rows are checked in order and only
the tile being checked needs them.

Output buffer
~~~~~~~~~~~~~

Five 256 x 64 SRAMs hold four finished tiles. SRAM ``b`` holds bit ``b`` of
all 64 pixels of a row, at address ``{tile slot[1:0], row[5:0]}``. The 320
row bits from the slices are registered once beside the SRAMs and written in
one cycle. A row is read back in one cycle, registered at once, and sent as
two 160-bit beats. A write wins over a read in the same cycle.

Configuration block
~~~~~~~~~~~~~~~~~~~

The block in clk_cfg holds the staging set, the held set, the pending set and
the request side of the commit handshake. The held set has no reset, so a
configuration reset never changes data that clk_core may be copying. After a
configuration reset the block waits until the acknowledge has fallen before it
raises a new request. Status bits return through per-bit synchronizers.

Floorplan and clocking
----------------------

The floorplan and clocking notes derive these figures and give the plan
behind them:

================================= ==============================================
item                              figure
================================= ==============================================
planned sizes                     slice 10,000 cells, top 52,000 of its own, as
                                  corrected at the first synthesis with two spans
                                  a cycle (the requirements' estimates were 22,000
                                  and 14,000)
slice outline                     42.77 x 67.50 um (1:1.6), die 2,887 um2 against
                                  at most 2,960, core 2,653 um2, sized for 58%
                                  routed utilization
top outline                       414.3 x 165.7 um (2.50:1), die 68,630 um2
                                  against at most 71,000
SRAM band                         90 um, set by the 84 um upright 256 x 128 SRAMs
channels between slices           9.65 and 10.22 um, at most 12 um
slice routing                     M1 to M6, supply on M6
top routing                       M1 to M7, power mesh on M8 and M9
clock insertion budget at SS      slice 190 ps, top 360 ps before the 5% derate,
                                  578 ps with it, under the 600 ps limit
clock skew budget                 80 ps flat at SS and FF, under the 100 ps limit
port registers                    within 25 ps of their mean clock arrival
SRAM clock taps                   about 50 ps ahead of the flip-flops around them
static IR drop                    3% a rail: top 2.0%, slice 1.0%
================================= ==============================================

Clocks, resets and modes
------------------------

========= ============= ============== ==============================
clock     period (func) period (shift) domain
========= ============= ============== ==============================
clk_core  0.941 ns      10 ns          everything but the cfg block
clk_cfg   10 ns         10 ns          configuration block
========= ============= ============== ==============================

The clocks are asynchronous. Each reset pin passes a two-flop synchronizer in
its own domain, and every other flip-flop uses the synchronized reset
synchronously, because the kit's scan flip-flops have no asynchronous reset.
The slices get the synchronized core reset through the repeater and register
it again at their pin, so they follow the top's own logic by two cycles. No
``bc_`` field is issued in those cycles, because the feeder needs several cycles
after a reset before its first record.

The modes are ``func`` and ``shift``. In shift, scan_en is 1, both clocks run at
10 ns, and clock gates are held open through their test-enable pin. Chains are
stitched per clock domain after placement.

Scan
----

Every flip-flop of both levels is on a scan chain. The chains are stitched
per clock domain after placement by the project's own script, which orders
the flip-flops of a chain by location. The engine has the twelve chains listed
with the top-level ports in the interface document. Each slice holds
one chain from its scan_in to its scan_out, about 1,640 flip-flops, and the top
connects slice ``i`` to chain ``i``. Chains 8 to 10 hold the top's clk_core
registers and chain 11 its clk_cfg registers, so no chain crosses a clock
domain or a block boundary.

- No chain ends on the first stage of a synchronizer. In capture that stage
  samples the other clock domain, and its value could still be settling when
  the first shift cycle puts it on scan_out.
- Every ``bbe_clock_gate`` takes scan_en on its test-enable input, so every
  gated register shifts.
- After shift every register holds shifted data, including the commit request
  in clk_cfg and the held set, which has no reset. Both resets must therefore
  be applied before functional use, or a request left at 1 would make clk_core
  copy a random held set. The core reset must still be in effect when the
  request cleared by the configuration reset has passed clk_core's
  synchronizer, so both reset pins are held low together for at least five
  cycles of the slower clock.

Reset of one clock domain
-------------------------

What a reset of one domain does at the ports and registers, and when, is given
in the interface document under Resets. Inside the engine it works as below.

A core reset alone empties every unit in clk_core:

- The loader frees both trapezoid pairs with their row tables and counts. The
  scanner's live bitmaps keep their contents, because they are loaded afresh
  when a pair becomes the raster pair. The trapezoid SRAMs keep their
  contents, which are never read at or above a tile's count.
- The edge generator and the layer pairing drop the valid bits of their
  pipeline, holding registers and pair queue. Their data registers have no
  reset.
- The sequencer drops the rows in flight, returns every output credit and
  restarts its row and ring counters at a stripe's start. It loads the default
  configuration into both working copies and the waiting copy, and drops the
  acknowledge of the commit handshake.
- The launch register clears its valid fields, which empties the repeater a
  cycle later. The slices clear their layer valid
  flags and temporaries. Ring and halo registers keep stale data, because no
  bias strobe reads a ring row of a stripe before that row is written.
- The output buffer frees its four tile slots and empties its beat register.
  The output SRAMs keep their contents, which are rewritten before they are
  read.

The request synchronizer in clk_core has no reset, so a request that is up
during the core reset is applied as soon as the reset ends.

A configuration reset alone acts only on the configuration block. Its staging
registers, the valid bit of the pending set, the request flop, ERR_COMMIT and
the access handshake are reset. The data of the pending set, the held set and
the synchronizers have no reset.

clk_core copies the held set in one cycle while the request is up, and the
held set does not change from the commit that raises the request until the
acknowledge has fallen. It has no reset because a configuration reset can
arrive inside that window, and a reset would change the set under clk_core's
copy and give a mix of old and default fields. Without one, a request that
clk_core saw before the configuration reset is applied whole with the old held
set, and one that it did not see is dropped. The acknowledge synchronizer in
clk_cfg has no reset either, so after the reset the block sees the core's real
acknowledge and raises a new request only once it has fallen.
