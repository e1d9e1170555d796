Scanner row cost on the review's bars tile
==========================================

The design review's first feeder tile (tall lines plus one-row bars, 480
entries) must run at 8 cycles a row. The bench printed::

    FIGURE bars_cycles 8.69

while the mixed-height and odd-index tiles gave 8.00.

Cause
-----

A cycle log of the scanner showed 45 of 64 rows one read over
max(live even, live odd). In each, both banks read the previous row's last
bar again: that bar had been read in the last cycle of row r, and its live
bit was cleared from the data register at the end of the third cycle of row
r + 1, after the find-next-set had picked it once more. Seven reads became
nine cycles with the row-end drain of the pairing.

Moving the bottom compare to the SRAM output stage made the rate exact but
put an adder and a compare behind the SRAM's 218 ps clock-to-output, and the
clear path read -240 ps in a scanner-only timing run, so it was set aside.

Fix
---

The loader now writes each trapezoid's last pixel row, (bottom - 1) >> 2
saturated to 63, and a covers-nothing flag into spare bits of the SRAM word.
The scanner decides the clear at the SRAM output with a 7-bit equality.

================ ======== ======= ======== ========= ======================
figure           bars     mixed   odd      workload  clear path slack (SS,
                                                     scanner alone)
================ ======== ======= ======== ========= ======================
before           8.69     8.00    8.00     8.00      +76 ps
after (82501dd)  8.00     8.00    8.00     8.00      +121 ps
================ ======== ======= ======== ========= ======================

Every row of the three review tiles now costs exactly max(live even, live
odd) reads. On random tiles a row whose last two picks in a bank both end in
that row can still cost one cycle more; the specification says so, and the
bench's deep tiles hold every row of the review's pattern to 8.

Open
----

The find-next-set OR chain in the scan bank is the deepest logic of the
feeder: after placement and repair in a scanner-only run it read -406 ps.
In the full top placement the scanner's worst path is +12.5 ps, so the
scanner-only figure overstates it, but it is the top's critical region.

Register list for the bank-bound and boundary rows
==================================================

Two further tiles broke the row rate. In the first, each of rows 0 to 15
starts a long trapezoid at an even index and a one-row one at the odd index
after it, so from row 16 on all 16 live entries sit in the even bank and a
row cost 16 read cycles. In the second, 32 groups of 16 entries are two rows
tall. The last two picks of each bank in a group's second row were read once
more at the start of the next group's first row, which then took 10 cycles.

Cause and fix
-------------

Both come from the bitmap scheme itself. A row costs max(live even, live
odd) reads, and the clear of an entry is known only when its SRAM word
returns. The scanner now keeps up to 16 entries in a register list
(``bbe_scan_list``) that supplies any two a cycle. A lane reads its own bank
while that bank has candidates and the list otherwise. Every bank read asks
for a slot at once and leaves its bitmap before the next row is loaded. The
list holds the slot back until the word's last row arrives, then keeps or
frees it. A read refused a slot takes one when its last row arrives, if one
is free and its row is still running.

Eight slots were not enough. With eight, the list can be full of entries
that end in the current row while the row's continuing entries are refused,
and the next row then finds more than eight of them in one bank. The cycle
model (model/schedule.py, checked against the RTL row by row on ten tiles)
gave:

================================ ========= ==========
random tiles, at most 16 live    8 slots   16 slots
================================ ========= ==========
rows                             9,600     9,600
rows above 8 read cycles         11        0
================================ ========= ==========

Results
-------

Read cycles a row from the feeder bench (RTL, records checked against the
edge reference):

====================== ================ ================
tile                   before, mean/max after, mean/max
====================== ================ ================
long and short         14.12 / 16       7.28 / 9 (row 15 holds 17)
two-row groups         8.97 / 10        8.00 / 8
one-row bars, 16 a row 5.48 / 10        4.55 / 8
workload               8.00 / 8         8.00 / 8
random, at most 16     8.67 to 10.11    7.45 to 7.92, max 8
====================== ================ ================

The cost is area. A flat RVT synthesis of ``bbe_feeder`` went from 25,879
to 37,438 cells (4,196 to 5,920 um2), with 2,215 more flip-flops (the 16
slots of 107 bits, the two list read registers and the tag fields) and the
two 16-way read multiplexers.

Open
----

In the full bench the long-and-short tile still showed one output row of 9
cycles among rows 1 to 13 (mean 8.08). The scanner reads every one of these
rows in ceil(live / 2) cycles, at most 8, so the extra cycle is added after
the scanner. It came from the row-end drain of the layer pairing, which the
next section removes. The area was not checked against the top's size bound,
and no timing run was made on the list.

Row-end drain in the layer pairing
==================================

The extra cycle comes from the layer pairing. Two more tiles of full-height
shapes with 4, 4, 4, 3 and 4, 3, 3, 3 spans a layer in every row made it
visible on every row::

    FIGURE rise_cycles 8.08
    FIGURE odd15_cycles 9.00
    FIGURE odd13_cycles 9.00

Cause
-----

At a row's end the pairing sent its leftover singles in a drain cycle of
their own, and the next row's spans waited during it. A row with an odd span
count therefore cost its read cycles plus one. A cycle trace of row 13 of the
long-and-short tile (15 spans, 4, 4, 4, 3 a layer, so 8 read cycles with one
span in the last) shows the drain holding row 14::

    P 7107 span row 13 active 01 layer 0 0 last 1
    P 7108 item_stall row 14
    P 7108 drain
    P 7110 rec row 13 pair 1 layer 3 last 1 start 0
    P 7119 rec row 14 pair 1 layer 1 last 1 start 0

The last records of rows 13 and 14 are 9 cycles apart.

Fix
---

When a row's last read cycle completes fewer than two pairs, the free place
in the queue now takes the lowest single left. It comes from its holding
register, or straight from the span that made it in that cycle, in which case
it uses the upper half of the record, which only the spans feed, so the
record multiplexers get no new input. Only singles beyond that one drain, and
the stall look-ahead counts the extra record. A row with at most four spans a
layer and ``N`` spans read in ``ceil(N / 2)`` cycles now enters the queue in
at most 8 cycles, for every span count and order. The cycle model's
``pair_schedule`` follows the same rule.

A random check of the pairing alone, outside the repository, ran 4,000 rows of
0 to 4 spans a layer with and without queue back-pressure. Every span arrived
once in its own row's records, all three sources of the taken single were
used, and the mean row time without back-pressure went from 4.82 to 4.32
cycles.

================================== ========== =========
figure                             before     after
================================== ========== =========
odd15_cycles (4, 4, 4, 3)          9.00       8.00
odd13_cycles (4, 3, 3, 3)          9.00       8.00
rise_cycles                        8.08       8.00
other scan_cost figures, workload  8.00       8.00
cycle model, 4, 4, 4, 3 and        9.00       8.00
4, 3, 3, 3 tiles
``bbe_pairing`` cells, alone       4,969      5,088
``bbe_pairing`` area (um2)         900.1      914.9
``bbe_feeder`` cells, flat         37,410     37,871
``bbe_feeder`` area (um2)          5,916.6    5,948.8
================================== ========== =========

The cell counts come from a quick flat RVT mapping with Yosys and ABC at
941 ps. The new selects are a few dozen gates, and the rest of the growth in
the pairing is ABC mapping the 240-bit record multiplexers differently. The
flat feeder count moves by a few hundred cells with such changes (an earlier
form of the same selects gave 37,610), so we read it as 0.5 % in area.

Open
----

No timing run was made. The new selects add a priority encoder and a 2-bit
compare ahead of the record multiplexers' fan-out, and the look-ahead behind
``advance`` gains one adder input. The gate-level simulation was not repeated.
