First beat after a core reset, and trapezoids that cover nothing
================================================================

Two faults of the RTL, both fixed in ee771f0 with a bench test that fails on
the RTL before it.

First beat after a core reset
-----------------------------

The synchronized core reset ends at the second rising edge after the pin
rises, and a transfer can happen in the cycle after that edge. The loader
cleared its ready register in reset, and that edge still sampled the reset,
so trap_ready stayed 0 for the first cycle and a beat waiting on the port
was taken one edge late. The configuration port had no such delay.

trap_ready is already gated with the synchronized reset, so the register is
now 1 in reset, which is its value for an empty loader. The bench checks the
first cycle after every synchronized reset in every run. A trapezoid beat on
the port must see trap_ready at 1, and a configuration request sampled at the
edge that ends the cycle must be acknowledged there. Before, the bench only
checked that trap_ready was 0 during a reset, and the beat that reset_core
offered during a reset was withdrawn before the reset ended.

::

    earlier RTL, reset_core
    ERROR at 893.009 ns: trap_ready is not 1 in the first cycle after a core reset, so the beat waiting on the port is not taken at the edge that ends it
    ERROR at 2773.127 ns: trap_ready is not 1 in the first cycle after a core reset, ...
    ERROR at 6589.823 ns: trap_ready is not 1 in the first cycle after a core reset, ...
    test reset_core: 447 beats taken, 1280 beats checked, 3 first-cycle checks after core resets and 0 after configuration resets, 3 errors

    ee771f0
    test reset_core: 447 beats taken, 1280 beats checked, 3 first-cycle checks after core resets and 0 after configuration resets, 0 errors
    test reset_cfg: 243 beats taken, 896 beats checked, 0 first-cycle checks after core resets and 2 after configuration resets, 0 errors
    test commit_reset: 324 beats taken, 1664 beats checked, 0 first-cycle checks after core resets and 2 after configuration resets, 0 errors

`make bench-reset-bad` builds the bench on the RTL with a third stage in both
reset synchronizers and passes only if both checks fail. It ran at ee771f0:

::

    ERROR at 893.009 ns: trap_ready is not 1 in the first cycle after a core reset, ...
    ERROR at 993.217 ns: cfg_ack did not rise at the edge that ends the first cycle after a configuration reset
    both first-cycle checks failed on late resets, as they must

Trapezoids that cover nothing
-----------------------------

A trapezoid with ``bottom <= top`` was stored with a flag and read in its top
row like any other, so it took a read lane. Two tiles show the cost, both
with an eight-step program, four layers and cov_ready at 1:

- emptyA: rows 0 to 15 each hold fifteen entries in layers 0 0 0 0 1 1 1 2
  2 2 3 3 1 2 3, the fourteenth covering nothing. The 14 spans took 8 read
  cycles, and the last one completed no pair and left singles in layers 2
  and 3. The row's last cycle sends one single, and the other drained in a
  cycle of its own, so rows 2 to 13 took 9 cycles.
- emptyB: sixteen full-height entries, four a layer, with one entry that
  covers nothing in rows 4, 12, ..., 60. Those rows read 17 entries in two
  lanes and took 9 cycles.

The loader now counts such a trapezoid toward the 512, makes it the
reference top and lets it set the row tables, but does not write it, so it
costs no read wherever it stands. SRAM indices and row tables use a second
count of stored trapezoids. Layers 4 to 7 are handled the same way, with
ERR_LAYER set as they are taken. For layers 1 to 3 the loader keeps a mask
per pair, and the edge generator checks it against the tile's layer count as
the tile enters, so ERR_LAYER is set in row 0 of the tile.

========================= ================= =================
bench figure (scan_cost)  earlier RTL       ee771f0
========================= ================= =================
emptyA_rows, 4 tiles      8.20, 9 at most   8.00, 8 at most
emptyB_rows, 2 tiles      8.12, 9 at most   8.00, 8 at most
the other 12 figures      8.00              8.00
========================= ================= =================

emptyA over four back-to-back tiles is 524.8 cycles a tile before and 512
after. The workload run gives 8.00 cycles a row on both.

Mutants
-------

A function run on the work tree before the last test changes (12 bench runs,
coverage and mutants at -j 14, 6 min 15 s) passed its bars and left three
survivors:

- the slice's bias max-of-three compare bit, the survivor of every earlier
  run (runs/mutants.rst);
- the edge generator's tag gate without its reset term. reset_core caught it
  before, in the one-cycle reset under a stalled output. With the first beat
  a cycle earlier, its six tiles no longer all loaded before the output
  stall ended, so the reset met an idle feeder with advance at 1. The case
  now loads five tiles and waits 1500 cycles, and the mutant's bench run
  fails on the first rows after the reset;
- the write select of pair 1's layer-3 bit of the covers-nothing mask stuck
  at 1. It acts only while pair 1 loads, and by then the scanner has latched
  the mask of pair 1's last tile, which started before the pair was freed.
  No port can see it. The limits run still gained a covers-nothing bad
  layer in the second pair, which a stuck write of pair 1's mask after its
  tile end does fail (tried on a hand-made copy of the RTL).

The same checks on ee771f0 itself (``signoff run signoff/bbe.toml --only
lock,design,bench,coverage,mutants -j 2``, fn-top2):

::

    PASS  bench        16 of 16 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 963 s
            note: survivor 15 (all): rtl/bbe_slice_max3.sv:16: ... third[0] stuck at 1 in 'first >= third' ...
            note: survivor 98 (control): rtl/bbe_loader.sv:153: bit 1 of 'pair_empty_layers[load_pair] <= empty_layers' stuck at 1 ...

Mutants 29 of 30 and 19 of 20 in control (bars 26 and 14), coverage 100% of
1,128 lines and 99.75% of 406 branches. The edge generator's gate mutant is
caught again.
