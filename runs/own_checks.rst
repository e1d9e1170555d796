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

Not run: flat timing and the clock-tree check across both levels, which read
the top's final netlist and SPEF; the top's final database did not exist
when this was written. The four-state simulation (make xcheck) passed on
e2f9307's RTL (422 clk_core cycles, 0 failures).
