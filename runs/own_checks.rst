Own checks on the frozen RTL's layouts
======================================

The project's own scripts (make own-checks, scripts/) on the routed slice
(6_final.odb of slice-route-3) and the top after its tree (4_cts.odb of
top-cts-2, d8a2a16), run with OWN_TOP_ODB set to that database:

::

    PASS SLVT share: top 10.1 %, slice 18.0 %, engine (8 slices) 15.3 % (limit 32.0 %)
    PASS channel width: 9.65 10.22 10.22 9.65 10.22 10.22 9.65 um (limit 12.0 um)
    PASS register file: 550.9 um2, worst setup slack at SS R0 315.5, R1 101.6, R2 77.0, R3 183.2, R4 157.2, R5 200.7 ps
    PASS slice utilization: 59.5 % (target 58 %, band 55 to 61 %)

The scan shift simulation (make scan-shift) on the same two databases shifts
all twelve chains:

::

    chain 0: 1536 flops, out after 1536 cycles
    chain 8: 2521 flops, out after 2521 cycles, inverted
    chain 11: 373 flops, out after 373 cycles, inverted
    5106 shift cycles at 10 ns, 0 of 12 chains failed
    SCAN SHIFT PASS

Flat timing and the clock-tree check across both levels ran on the top's and
the slice's final netlists with the flow's extracted SPEF (one extraction,
read for both corners):

::

    PASS flat timing SS: setup 5.0 ps (crossing 118.6 ps), hold 17.0 ps (crossing 37.2 ps)
    FAIL flat timing FF: hold -0.9 ps (crossing 11.2 ps)
    FAIL clock tree SS: insertion 642.9 ps (limit 600.0), skew 58.1 ps (limit 100.0), port registers within 18.8 ps of the mean (target 25.0)
    PASS clock tree FF: skew 55.4 ps (limit 100.0), port registers within 19.4 ps of the mean (target 25.0)

The FF hold misses are an SRAM data input (u_feeder.g_pair[1].g_bank[0]
wd_in[5], -0.9 ps, on the SRAM's typical-only model) and u_loader.beat[9]
from trap_data (-0.3 ps). The first pass's -185 ps from the slices' row_out
into the output row register is now +11.2 ps. The four-state simulation (make xcheck) passed on
e2f9307's RTL (422 clk_core cycles, 0 failures).
