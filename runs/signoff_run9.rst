Whole sign-off with the regional trees and the routed ECO (run9, run9b)
======================================================================

run9 is ``make signoff NUM_CORES=8`` in a fresh clone at commit ab81aeb, with
an empty HOME: the trees by region, hold delay cells, TopMetal1 straps at
50.4 um with the SRAM straps stopped at the macros' sides, and one round of the
routed ECO. Three later commits were pulled into the clone before the step that
reads each of them: the ECO margins (db86d06) before the ECO, the fill of
Metal2 to Metal5 (e73cff0) before the fill, and the sign-off settings without
the kit's extra DRC rules (476eb71) before the sign-off. It reached the GDS in
87 minutes and the sign-off took 68 more. The own checks followed.

Verdict::

    SIGNOFF FAIL southerly_iwf (not signed off): 22 passed; failed: routing, slack, record;
    open: mutants, drc, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, structure, bench, equiv, placement, antenna, crossings,
parasitics, corners, grid, coverage, exceptions, sdc, constrained, gatesim,
power (49.7 mW on the workload), macros, ir, rtl, lvs and goals.

=============  ==============================================================
Check          run9
=============  ==============================================================
slack          setup -1.54 ns func, -0.76 ns mbist (slow corner); hold
               -0.12 ns fast in shift at 2 endpoints; recovery -0.41 ns in
               shift (60 endpoints)
electrical     164 slew and 107 capacitance pins over (slow), one clock buffer
               at fanout 24
clocks         clock pin slew 520 ps at the typical corner (272 pins); port
               register skew passes in every mode
routing        16,026 Metal2, 2,633 Metal3 and 795 Metal4 minimum-area
               violations, 4 Metal2 spacing, 1 NS_Metal; top_layer (tool row)
drc            M1Fil.h in 2 windows, M2.a and M2.b at 2 spots each; the
               TopVia1 and Metal5 markers of run7 are gone
mutants        25 of 30, one more proved equivalent
record         no recorded row yet
=============  ==============================================================

The own checks on the final layout:

=============================  ================================================
Check                          run9
=============================  ================================================
clock insertion and skew       slow: core_clk 2.35 to 3.13 ns (skew 0.78),
                               if_clk 2.42 to 3.20 ns (0.79), FAIL on skew;
                               typical and fast pass in every mode
current density                VDD Metal1 62.6% of the limit at 1.25 times
                               the workload's power, PASS (run separately,
                               because make stopped after the clock check)
floorplan and scan plan        PASS, 53.7% utilization
scan shift on 6_final.v        8 chains of 851 to 1,103 flops, PASS
memory BIST on 6_final.v       11 SRAMs, 19 passed, 0 failed
four-state X check             RTL and netlist, 9,030 samples, 0 errors
=============================  ================================================

The routing failures came from the ECO. It extracted the routed chip for its
last report and wrote the database afterwards, and the extraction drops the
router's patches. The ECO now writes first.

run9b: two more ECO rounds
--------------------------

run9b is a copy of run9's routed database, taken through the ECO twice more by
hand (rounds 2 and 3, the third with the write order fixed), then through the
flow's finishing step, and judged with ``signoff run --only`` on the function,
timing and layout checks other than power, drop, DRC and LVS, with
``--record``.

============================  =========  ===========  ===========
Figure (sign-off)             run9       run9b, r2    run9b, r3
============================  =========  ===========  ===========
setup, func, slow             -1.54 ns   -0.16 ns     -0.46 ns
setup, mbist, slow            -0.76 ns   -0.16 ns     -0.21 ns
hold, worst                   -0.12 ns   -0.16 ns     +0.03 ns
recovery                      -0.41 ns   met          met
slew / capacitance (slow)     164 / 107  98 / 86      93 / 80
routing rules                 fail       .            pass
============================  =========  ===========  ===========

The ECO's own extraction read +0.20 ns after round 2 and +0.28 ns after
round 3, about 0.5 to 0.9 ns better than sign-off at its maximum-RC corner,
and each full reroute moves the setup slack by a few tenths. The flow's ECO
now runs two rounds. The run9b row of ``runs/signoff.csv`` was written by
that ``--record`` run. DRC, LVS, power and drop were not run on run9b, and its
GDS was not filled.
