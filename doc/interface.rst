Kirtle-BBE interface
====================

The engine ``bbe`` takes trapezoids on the ``trap_`` stream, rasterizes them
into 5-bit coverage pixels of one 64-pixel stripe band, combines and biases the
layers and sends finished rows on the ``cov_`` stream. Software sets the
boolean program, the layer count and the bias mode through the ``cfg_`` port.
Everything here is what a user of the block sees. The units behind it are
described in the specification.

Top-level ports
---------------

All ``trap_`` and ``cov_`` signals are sampled and driven on the rising edge of
``clk_core``. All ``cfg_`` signals are sampled and driven on the rising edge of
``clk_cfg``. Outputs come straight from flip-flops, except trap_ready and
cov_valid, which are a flip-flop ANDed with the synchronized core reset so
that both are low while the core is in reset. Inputs are registered at once,
except cov_ready, which also enables the output registers' clock gates, and
the cfg\_ inputs, which the port decodes in the cycle that it samples them.

============== ===== ========= ========================================================
port           width direction function
============== ===== ========= ========================================================
clk_core       1     in        core clock, 941 ps
rst_core_n     1     in        core reset, active low, asynchronous to both clocks
clk_cfg        1     in        configuration clock, 10 ns, asynchronous to clk_core
rst_cfg_n      1     in        configuration reset, active low
cfg_req        1     in        access request
cfg_write      1     in        1 for a write, 0 for a read
cfg_addr       4     in        register address
cfg_wdata      32    in        write data
cfg_ack        1     out       access acknowledge
cfg_rdata      32    out       read data, valid while cfg_ack is 1
trap_valid     1     in        trapezoid beat valid
trap_ready     1     out       trapezoid beat accepted when valid and ready are both 1
trap_data      128   in        trapezoid beat
cov_valid      1     out       coverage beat valid
cov_ready      1     in        coverage beat taken when valid and ready are both 1
cov_data       160   out       coverage beat, 32 pixels of 5 bits
cov_last       1     out       last beat of a tile
scan_en        1     in        scan shift enable, 0 in functional mode
scan_in        12    in        scan chain inputs
scan_out       12    out       scan chain outputs
============== ===== ========= ========================================================

Scan chains 0 to 7 run through slices 0 to 7, chains 8 to 10 through the
top's clk_core registers and chain 11 through the clk_cfg registers.

Coordinates
-----------

A tile is 64 x 64 pixels. Each pixel has 4 x 4 subpixel sample centres, so a
tile has 256 subrows. Subrow ``s`` belongs to pixel row ``s / 4``. Horizontal
positions are given in 1/256 pixel, so the tile spans ``x`` from 0 to 16384.
The sample centre of subcolumn ``c`` (0 to 3) of pixel column ``p`` (0 to 63)
lies at ``x = 256 p + 64 c + 32``.

Trapezoid beat
--------------

One beat carries one trapezoid, or marks the end of a tile. Beats of a tile
are sent in order of non-decreasing top subrow.

======== =========== =====================================================================
bits     field       meaning
======== =========== =====================================================================
0        tile_end    1: this beat ends the tile; bits 127:2 are ignored
1        stripe_end  with tile_end: this tile is the last tile of its stripe,
                     ignored on a trapezoid beat
4:2      layer       layer index, 0 to 7
12:5     top         first covered subrow, 0 to 255
21:13    bottom      first subrow below the trapezoid, 0 to 511 (half-open)
38:22    x_left      left edge at subrow ``top``, signed, 1/256 pixel
55:39    x_right     right edge at subrow ``top``, signed, 1/256 pixel
79:56    slope_left  left edge slope, signed, 1/65536 pixel per subrow
103:80   slope_right right edge slope, signed, 1/65536 pixel per subrow
127:104  reserved    ignored
======== =========== =====================================================================

A trapezoid covers subrows ``top`` to ``bottom - 1``. A trapezoid with
``bottom <= top`` covers nothing but is accepted and counted like any other.

For a covered subrow ``s`` each edge is

``e(s) = clamp(x + ((slope * (s - top)) >>> 8), 0, 16384)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) of the
exact product. In subrow ``s`` the trapezoid covers the sample centres with
``e_left(s) <= x < e_right(s)``. A subrow with ``e_left >= e_right`` covers
nothing.

Tiles and stripes
~~~~~~~~~~~~~~~~~

A tile ends with a tile-end beat. An empty tile is a lone tile-end beat and
still produces 64 rows. The tile after a tile with ``stripe_end`` set, and the
first tile after a core reset, start a new stripe.

The engine holds two tiles, each in a pair of trapezoid SRAMs, and loads one
while it rasterizes the other. A pair holds a tile from the cycle after the
tile's tile-end beat is taken until three cycles after the tile has rasterized
its row 63. trap_ready is 1 except while both trapezoid pairs hold a tile, and
during a core reset. trap_valid may fall before its beat is taken.

Input errors
~~~~~~~~~~~~

These trapezoids are accepted on the port but never drawn, and each sets a
sticky error bit:

=========================== ================================================================ ===============
case                        outcome                                                          status bit
=========================== ================================================================ ===============
513th and later trapezoid   dropped, so the tile keeps its first 512 trapezoids. Trapezoids  ERR_OVERFLOW
                            dropped as unsorted do not count toward the 512.
unsorted top                top below the last stored trapezoid's top in the same tile        ERR_UNSORTED
bad layer                   layer at or above the layer count of the configuration that the  ERR_LAYER
                            tile is rasterized with (see Configuration timing)
=========================== ================================================================ ===============

Overflow and sort are checked as the beat is accepted. When a beat fails both,
only ERR_OVERFLOW is set. A dropped trapezoid does not change the reference
top for the sort check.

The layer is not checked on input, because the configuration of a tile is
only fixed when the tile starts. A trapezoid with a bad layer is stored like
any other, so it counts toward the 512 and becomes the reference top. It is
dropped when its tile is rasterized, and ERR_LAYER is set before the tile's
last beat leaves on ``cov_``, also for a trapezoid that covers no subrow.
Layer codes 4 to 7 are above every layer count, so for them ERR_LAYER is set
as soon as the trapezoid is stored.

Coverage output
---------------

For every pixel row the engine computes, per layer, the coverage of each
pixel: the number of sample centres covered, summed over all trapezoids of
that layer and saturated at 16. The program then combines the layers into one
row, and the bias window turns the combined rows into output rows.

Each row leaves as two beats, pixels 0 to 31 first and pixels 32 to 63 second.
Pixel ``j`` of a beat is in bits ``5j + 4`` to ``5j``. Every value lies in 0
to 16. ``cov_last`` is 1 on the second beat of row 63. Rows leave in order,
row 0 to 63 of each tile, tile after tile. cov_data, cov_last and cov_valid
hold while cov_valid is 1 and cov_ready is 0. The engine sends at most one row
every four cycles.

A tile's row 63 is biased with the next tile's row 0, so it leaves only once
that row has been combined, or at once when the tile ends its stripe. Rows 0
to 62 leave without waiting for the next tile.

Boolean program
~~~~~~~~~~~~~~~

The program has 1 to 8 steps, which run in order for every row. Each step
reads operands ``a`` and ``b`` and writes ``dst``:

== ======== =============================
op name     result
== ======== =============================
0  OR       max(a, b)
1  AND      min(a, b)
2  AND-NOT  min(a, 16 - b)
3  XOR      max(min(a, 16 - b), min(b, 16 - a))
== ======== =============================

Operand codes 0 to 3 read layers 0 to 3 of the current row, and codes 4 to 8
read temporaries T0 to T4. Destination codes 0 to 4 write T0 to T4. The last
step's result is the combined row, and its destination field is ignored. A
layer with no trapezoid in the row reads 0. A temporary keeps its value from
row to row until a step writes it, and is 0 after a core reset.

Bias window
~~~~~~~~~~~

With bias off, the output pixel is the combined pixel. With bias on, the
output pixel is the maximum (dilate) or the minimum (erode) over a window of
the combined rows: the 3 x 3 square, or the plus of the centre and its four
direct neighbours. Outside the stripe the window is padded with the edge pixel:
column -1 reads column 0 and column 64 reads column 63, the row above a
stripe's first row reads that first row, and the row below a stripe's last row
reads that last row. The row above row 0 of a tile in mid-stripe is row 63 of
the tile before, and the row below row 63 is row 0 of the tile after.

Configuration registers
-----------------------

============ ======= ====== =====================================================
address      name    access contents
============ ======= ====== =====================================================
0x0 to 0x7   STEPn   rw     step n of the staging program
0x8          CONTROL rw     step count, layer count, bias mode (staging)
0x9          COMMIT  w      any write commits the staging set; reads 0
0xa          STATUS  r      status and sticky errors
0xb to 0xf           r      read 0, writes ignored
============ ======= ====== =====================================================

STEPn:

====== ===== ==========================================
bits   field meaning
====== ===== ==========================================
1:0    op    0 OR, 1 AND, 2 AND-NOT, 3 XOR
7:4    a     operand code, 0 to 8
11:8   b     operand code, 0 to 8
14:12  dst   destination code, 0 to 4
====== ===== ==========================================

CONTROL:

====== =========== ======================================================
bits   field       meaning
====== =========== ======================================================
3:0    steps       step count, 1 to 8
6:4    layers      layer count, 1 to 4
8      bias_on     1: apply the bias window
9      bias_plus   0: 3 x 3 square, 1: plus
10     bias_erode  0: dilate (max), 1: erode (min)
====== =========== ======================================================

Bits not listed read 0 and are ignored on write. STEPn and CONTROL read back
the staging set. After a configuration reset the staging set holds the
default configuration: CONTROL = 0x0000_0011 (one step, one layer, bias off)
and every STEPn = 0x0000_0000 (OR of layer 0 with itself).

STATUS:

===== ================ ========================================================
bit   name             meaning
===== ================ ========================================================
0     BUSY             the core holds trapezoids, rows in flight or unsent beats
1     COMMIT_PENDING   a commit is outstanding or waiting in the pending set
2     CONFIGURED       a commit has been applied since the last core reset
8     ERR_OVERFLOW     sticky, cleared by a core reset
9     ERR_UNSORTED     sticky, cleared by a core reset
10    ERR_LAYER        sticky, cleared by a core reset
11    ERR_COMMIT       sticky, a commit was refused; cleared by a configuration reset
===== ================ ========================================================

Bits 0, 2, 8, 9 and 10 come from clk_core through synchronizers, so they
follow the core's state by up to three clk_cfg cycles, and the core's state
follows the event at its ports (a trapezoid beat taken, the last coverage beat
taken, the start of a core reset) by at most two clk_core cycles.

Access handshake
~~~~~~~~~~~~~~~~

An access is a four-phase handshake in clk_cfg. The host raises cfg_req with
cfg_write, cfg_addr and cfg_wdata, and holds them until it sees cfg_ack. The
block starts the access in a cycle where it samples cfg_req at 1 and cfg_ack
is 0. At the end of that cycle a write takes effect, and cfg_ack rises with
cfg_rdata for a read. cfg_ack stays 1 until the block samples cfg_req at 0,
and falls at the end of that cycle. cfg_rdata is 0 while cfg_ack is 0 and
during a write's acknowledge. Each access therefore takes at least three
cycles. While clk_cfg is in reset, cfg_ack is 0 and no access starts.

Commit protocol
~~~~~~~~~~~~~~~

A write to COMMIT checks the staging set. It is refused, and sets ERR_COMMIT,
when the step count is 0 or above 8, the layer count is 0 or above 4, or any
step below the step count has an operand code above 8 or a destination code
above 4 (the last step's destination too, although the step ignores it). A
refused commit changes nothing else.

An accepted commit copies the staging set into the held set and sends it to
clk_core with a four-phase request and acknowledge, each through a two-flop
synchronizer. clk_core copies the held set into its waiting copy and
acknowledges. COMMIT_PENDING is 1 from the commit until the acknowledge has
fallen again.

================================================ ===================================================================
case                                             outcome
================================================ ===================================================================
commit while another is outstanding              staging is copied into the pending set, replacing any earlier pending
                                                 copy; it is committed when the outstanding one completes, so later
                                                 staging writes never change it
staging write while a commit is outstanding      changes staging only
commit with step count 0                         refused, ERR_COMMIT set
commit while clk_core is in reset                the request waits; clk_core applies it after its reset ends
core reset during a commit                       the commit is applied after the reset, or was applied before it and
                                                 is lost to the reset. CONFIGURED shows which in the STATUS reads
                                                 after the one that first shows COMMIT_PENDING at 0, and software
                                                 commits again while it is 0
configuration reset during a commit              the pending set is dropped; the outstanding commit is applied whole
                                                 or not at all, never in part
================================================ ===================================================================

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A committed set lands in the core's waiting copy, and a later commit replaces
a waiting copy that has not yet become working. The waiting copy becomes the
working copy when the next tile starts its row 0, that is, when the engine
begins to rasterize that row, whether or not the row holds any trapezoid. A
wholly empty tile therefore switches too. A tile starts after its tile-end
beat has been accepted and after the tile before it has rasterized its row
63. Rasterizing a row takes at least ``ceil(T / 2)`` cycles, and at least
one, where ``T`` counts the tile's trapezoids of layers 0 to 3 with a subrow in
that row. A commit applies to a tile that is still loading, or loaded and
waiting, when the commit completes (COMMIT_PENDING falls), however many of its
beats were sent before.

Every row of a tile uses the configuration that the tile started with, for
its program, its layer count and its bias mode, even when its steps and bias
run after the next tile has switched. So row 63 of a tile is biased with that
tile's bias mode, over row 0 of the next tile combined under the next tile's
program. Layers are checked against the same layer count.

A commit that is still in flight while the next tile starts its row 0 goes
either to that tile or to the tile after it, whole and never in part.

Resets
------

Each reset pin passes a two-flop synchronizer in its own clock domain. The
synchronized reset is active from the second rising edge of its clock after
the pin falls until the second rising edge after the pin rises, and the logic
behind it is in reset for those cycles. Port outputs are 0 for exactly those
cycles (cfg_ack and cfg_rdata are gated by the synchronized reset), and the
first transfer can happen in the cycle after the second edge after the pin
rises.

Core reset (rst_core_n) alone:

- trap_ready and cov_valid are 0 from the second edge after the pin falls
  until the second edge after it rises. No beat is accepted or sent.
- The loaded tiles, every row in flight and every unsent beat are dropped. The
  tile in progress is abandoned without cov_last.
- The working and waiting copies return to the default configuration,
  CONFIGURED and the core's sticky errors clear, and the temporaries clear.
- The first tile after the reset starts a stripe. Upstream restarts at a tile
  boundary.
- A commit that clk_core has not yet copied is applied after the reset ends.

Configuration reset (rst_cfg_n) alone:

- cfg_ack is 0 and no access starts while it lasts.
- The staging set returns to the default configuration, the pending set and
  ERR_COMMIT clear, and the request is dropped. The held set keeps its value.
- COMMIT_PENDING is 1 while the acknowledge of a request from before the
  reset is up. That acknowledge can rise after a short reset has ended, and
  it has fallen by the third cycle after the first cycle of the reset. A new
  commit waits until it has fallen. A commit made before it has come back,
  in the first cycle after a one-cycle reset, is sent at once and can
  complete on it, so COMMIT_PENDING can read 0 two cycles after that commit.
  clk_core has applied the commit by then.
- clk_core keeps its working and waiting copies and goes on.

After scan shift both reset pins must be held low together for at least five
clk_cfg cycles before functional use. Otherwise a request flop left at 1 by
the shift could copy a random held set into clk_core.

Requests that meet
------------------

======================================================== ===========================================================
case                                                     outcome
======================================================== ===========================================================
output SRAM write and read in one cycle                  the write (a finished row) goes first; the read is retried
                                                         in the next cycle; no beat is lost or reordered
commit while one is outstanding                          see the commit protocol
commit while clk_core is in reset                        applied after the core reset ends
configuration switch with rows of two tiles in flight    each row keeps the configuration of its own tile
commit while the next tile loads or waits to start       that tile takes the commit for all its rows, and its
                                                         layers are checked against it
commit as the next tile starts its row 0                 that tile or the one after takes the whole set
tile overflow                                            trapezoids after the 512th are dropped, ERR_OVERFLOW
unsorted input                                           the trapezoid is dropped, ERR_UNSORTED
layer at or above the layer count                        stored, dropped in rasterization, ERR_LAYER
step count 0                                             the commit is refused, ERR_COMMIT
reset in mid-traffic                                     see Resets
trap_valid and cov_ready in the same cycle               independent; the order is free
======================================================== ===========================================================

Throughput
----------

A row slot lasts at least ``max(P, R, S)`` cycles, where ``P`` is the sum over
layers of ``ceil(n / 2)`` for ``n`` spans of a layer in the row, ``R`` is
``ceil(T / 2)`` for the row's ``T`` trapezoids as counted under Configuration
timing, and ``S`` is the step count. Other slots can be longer. A trapezoid
that covers nothing, or has a layer code of 4 to 7, adds no span and no read,
so it counts in neither ``P`` nor ``R``, although it counts toward the 512. A
row of four layers with up to four spans each and at most eight steps takes at
most 8 cycles in steady state.

Tiles sent back to back are also limited by loading. The beats of a tile are
taken one a cycle into the pair that the tile before last frees (see Tiles and
stripes), and the tile begins its row 0 at the earliest in the fourth cycle
after its tile-end beat is taken. The start of a tile of ``n`` trapezoids
therefore follows the start of the tile before last by at least
``D + n + 7`` cycles, where ``D`` is the time that the tile before last takes
to rasterize, so back-to-back tiles take at least ``(D + n + 7) / 2`` cycles
each on average. With eight-step rows, 8 trapezoids in row 0 and 16 in every
other row, ``D`` is 508, and tiles of 512 trapezoids take 513 and 514 cycles in
turn.
