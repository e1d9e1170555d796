Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. Its first run on the top (build/ci/top-mutants, 12 min at
four threads) caught 27 and 16 and left seven survivors. The bench was then
given specified behaviour that reveals six of them, and caught 29 of 30 and
20 of 20 (build/mutants2, at 0305318).

============================================= ======================================= ===================
survivor                                      what reveals it                         caught by
============================================= ======================================= ===================
scan bank clear address bit 7 inverted        a row costs more than 8 cycles          scan_cost
scan bank "few" terms stuck                   the same, on 512-entry tiles            scan_cost, bias
waiting copy's bias mode applied early        a commit sweep across a tile's start    commit_switch
tile start on any record of row 0             a long row 0 while a commit waits       commit_switch
edge generator's gate open in reset           a one-cycle core reset with trapezoids  reset_core
                                              in the edge pipeline
============================================= ======================================= ===================

Runs on a8faee6
---------------

We ran ``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 3``
on both levels on the work tree of a8faee6, which also held an uncommitted
change of bbe_scan_list.sv (slice-mutants-3, top-mutants-3), then again after
the reset_core change below (slice-mutants-4, top-mutants-4). Both levels pass their bars in every run. The slice's bench
is the top's, so the slice's mutants are judged at the engine's ports.

::

    slice-mutants-3
    PASS  mutants      2 of 2 items passed, 99 s
            note: survivor 95 (control): rtl/bbe_slice_regfile.sv:37: reset_n stuck at 1 as the condition of 'if (!reset_n) begin', in the logic of u_regfile.stage_valid
            note: survivor 104 (control): rtl/bbe_slice.sv:77: the value after 'if (!reset_n) begin' stuck at 1, in the logic of bias_valid
    top-mutants-3
    PASS  mutants      2 of 2 items passed, 681 s
            note: survivor 15 (all): rtl/bbe_slice_max3.sv:16: g_slice[2].u_slice.u_bias.g_pixel[4].u_max.third[0] stuck at 1 in 'first >= third', in the logic of g_slice[2].u_slice.u_bias.g_pixel[4].u_max.first_over_third (Yosys's $ge, pin B, bit 0 of 5)

======================== =============== =============== =============== ===============
level                    all, before     control, before all, now        control, now
======================== =============== =============== =============== ===============
bbe_slice                30 of 30        18 of 20        30 of 30        18 of 20
bbe                      29 of 30        20 of 20        29 of 30        20 of 20
======================== =============== =============== =============== ===============

"Before" is build/ci/slice-function and build/mutants2, "now" is
slice-mutants-4 and top-mutants-4. The slice run also proved one mutant
equivalent (mutant 2, a compare bit in a bias max-of-three), and the top run
set one aside in each draw (an output SRAM's enable stuck at 1, and slice 0's
strobe_delay stuck at 1).

The three survivors are the same as in the earlier record. We looked for a
test of each and found that none can exist: every one is masked before any
port of the engine, as shown below. One test was still added. It puts the
accumulate-valid survivor's changed state into a bench run, and it checks a
specified rule in a case that the bench did not have before: a layer with no
span in a row reads 0, here in the first rows after a one-cycle core reset
that cut a row short.

- reset_core now ends with a one-cycle core reset once row 20 of a workload
  tile has been sent, while later rows issue a span pair in every cycle. A
  commit of the eight-step program that reads all four layers follows, then a
  tile whose rows 0 and 1 hold layer 1 alone in their western columns and
  whose other layers come one at a time further down.
- The run passes on the design. A probe case holding only this part was also
  run on a scratch copy of the slice that clears a set only on a first pair
  carrying a span. It fails after the reset, at row 3 of the sparse tile
  (expected 0, got 16 in every pixel, the workload tile's layers). The whole
  of reset_core fails earlier on that copy, at row 15 of its first tile.

Survivors that no output shows
------------------------------

Top, mutant 15: ``first >= third`` stuck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the bias window of slice 2, pixel 4, bit 0 of ``third`` is held at 1 in
the compare ``first_over_third`` of bbe_slice_max3. The instance's output
never changes, for any of its 2^15 inputs:

- For an odd ``third`` the compare is unchanged. For an even one it becomes
  ``first >= third + 1``, which differs only when ``first == third``.
- In that case with ``first >= second``, the original picks ``first``. The
  mutant clears ``pick_first``, and ``pick_second`` is 0 because
  ``first_over_second`` is 1, so it picks ``third``, which equals ``first``.
- With ``first < second``, ``pick_first`` is 0 in both, and ``pick_second``
  does not use the changed compare.

A Yosys SAT miter of bbe_slice_max3 against a copy with the mutated compare
(``miter -equiv -flatten -make_assert``, ``sat -verify -prove-asserts``)
reports ``SAT proof finished - no model found: SUCCESS!``. The same miter
against a copy whose output mux takes ``third`` with bit 0 held at 1 finds a
model (first 0, second 3, third 6), so the miter does see a difference
where one exists. The sign-off command proves this kind of mutant on the slice
alone, but on the whole engine its proof reached the CPU limit without a
result.

Slice, mutant 95: accumulate stage valid bits without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The condition of the reset in bbe_slice_regfile is held false in the logic
of ``stage_valid``, so the three valid bits of the accumulate stages keep
shifting through a reset. ``stage_first`` is still cleared, and nothing else
changes. The slices take their reset two cycles after the top's logic.

1. The pin registers ``pair_valid`` and ``pair_first`` are still reset, so
   only the pairs that were in the pin register, stage 1 and stage 2 at the
   slice's first reset edge survive, and they leave stage 3 within three
   edges. New pairs enter the same shift register behind them, so every
   surviving write lands before the first write of a pair issued after the
   reset.
2. A surviving pair writes its layer entry, and if the slice is out of reset
   by then it also sets that entry's bit in ``layer_valid``. A reset of four
   or more cycles at the slice holds ``layer_valid`` at 0 through all of
   these writes. Their ``stage_first`` bits are 0, so none of them clears a
   set.
3. Layer entries 0 to 7 are read in two places, and both are masked by
   ``layer_valid``: the early read of the accumulate path (``early_zero``)
   and the step operand selects (``readable``). The ring reads use entries 13
   to 15 only. A bit of ``layer_valid`` is set only by a write of its entry,
   so a stale value can show only while its stale bit stands. The bypass
   register serves only a pair directly behind a write to the same entry, and
   no pair issued after the reset directly follows a surviving one, because
   the launch register holds no valid pair in the top's reset cycles.
4. The first pair of a row clears all four bits of its set at stage 3,
   whether it carries a span or not, because the sequencer raises
   ``launch_pair_first`` at every row start and sends a record for an empty
   row with ``launch_pair_valid`` at 0.
5. After a core reset the sequencer restarts ``pair_set`` and ``step_set`` at
   0, and both change once per row, so row k uses set k mod 2 for its pairs
   and for its steps. Row 0 clears set 0 and row 1 clears set 1 with their
   first pairs. No read of set 1 comes before row 1, since the pairs and
   steps of row 0 address set 0. A row's steps start at least four cycles
   after its last pair, so after its first pair's clear.

Every read of a layer after the reset therefore follows the clear of its
set, and from the first pair of row 1 on, only the entries' unread data
differ. In a scratch copy of the slice with the mutant, the new one-cycle
reset of reset_core leaves three surviving pairs that set ``layer_valid``
bits 0, 1 and 2 in the three cycles after the slice leaves reset. Row 0's
first pair reaches the slice 322 cycles later and clears them, and every beat
matched the original (1,325 beats checked). The 30-cycle reset earlier in the
run left one surviving pair, which wrote while ``layer_valid`` was held at 0.
In slice-mutants-4 the mutant survives the new reset_core as well.

Slice, mutant 104: bias strobe pin register resets to 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bias_valid`` is 1 in every reset cycle instead of 0. It drives only the
bias unit's ``strobe_delay``, which has its own reset.

1. ``strobe_delay`` stays 0 in reset, takes the 1 at the slice's first edge
   out of reset, and at the next edge opens the ``row_out`` clock gate once
   more than the original. ``row_out`` is loaded with the window of whatever
   the ring rows hold. At every other edge both signals equal the original.
2. ``row_out`` goes only to the output buffer's row register, which loads the
   eight slices' rows on its own gated clock when ``row_capture`` is high. The
   SRAM write data comes from that register.
3. ``row_capture`` at edge L + 5 comes from ``launch_bias_valid`` at edge L and
   needs the top out of reset at edges L to L + 4, because the reset clears
   the capture pipeline. The slices follow the top's reset two cycles later,
   so the strobe reaches the slice pin at L + 2 and ``strobe_delay`` at L + 3,
   and the gate loads ``row_out`` at L + 4 in both designs, from the same
   inputs.

Every captured row is thus the one loaded at the edge before its capture, and
the extra load is either overwritten before a capture or is that same load.
In the scratch copy with the mutant, ``row_out`` took an extra value two
cycles after three of the five core resets of reset_core (at the other two the
loaded value equalled the one already there), and the row register and every
beat matched the original. top-mutants-3 set aside slice 0's
``strobe_delay`` stuck at 1, which opens the same gate in every cycle,
without a proof.

Feeder idle with pairing alone
------------------------------

A one-line fault outside the command's draw passed every bench test: in
bbe_feeder, ``|| !pairing_busy`` in place of ``&& !pairing_busy`` in the
register ``feeder_idle``. The feeder then reports idle whenever the pairing
stage is idle, so STATUS.BUSY reads 0 while the loader holds trapezoids of a
tile whose end beat has not come, once no row is in flight and no beat is
unsent. The bench never read BUSY in that state. It only waited for BUSY to
fall, which the fault makes come sooner, not later.

backpressure now ends with two tiles sent after the engine is idle, each with
one beat held back: the second trapezoid in the first tile and the end beat in
the second. Before sending the held beat the bench waits until every earlier
beat has been taken, then 100 clk_core and 4 clk_cfg cycles, and reads
STATUS with BUSY expected at 1. Both tiles are then finished and checked
beat by beat like the rest.

We ran the bench under Verilator (the ``make bench-reset-bad`` command line)
with ``+test=backpressure +seed=3`` on the RTL of the commit that adds the test and on a
copy with the fault in line 233 of bbe_feeder.sv:

::

    RTL
    test backpressure: 183 beats taken, 1920 beats checked, ... 0 errors
    BENCH PASS
    copy with the fault
    ERROR at 5323.217 ns: register a reads 00000004, expected 00000001 under mask 00000001
    ERROR at 5903.217 ns: register a reads 00000004, expected 00000001 under mask 00000001
    BENCH FAIL test backpressure

Each of the two reads fails on the faulty copy. The new reads cover the
loader's term of ``feeder_idle`` alone. States in which only a full pair, the
scanner or the edge generator keeps the feeder busy while the pairing stage is
idle are not read by the bench, and we have not shown whether a port can hold
the engine in one of them long enough for a STATUS read.

Not checked
-----------

- Mutants 95 and 104 are equivalent only at the engine's ports. On the slice
  alone the command's miter finds a difference (mutant 95 in frame 5,
  mutant 104 in frame 2), so
  they stay survivors of the slice's draw and are counted against its bar.
- The scratch traces ran reset_core alone, seed 1. The SAT proof covers
  mutant 15 alone, not other compare bits of the same module.
