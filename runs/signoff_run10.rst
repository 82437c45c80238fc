Whole sign-off from a clean checkout, and the ECO on sign-off's parasitics (run10, run11)
========================================================================================

run10 is ``make signoff NUM_CORES=8`` in a fresh clone at commit 89d3c2e, with
an empty HOME and nothing pulled: the frozen RTL, the regional trees, two
rounds of the routed ECO on OpenRCX's nominal extraction, seal ring and fill.
It reached the GDS in about 4 hours 15 minutes, slowed by other runs on the
machine, and the sign-off followed.

Verdict::

    SIGNOFF FAIL southerly_iwf (not signed off): 22 passed; failed: routing, slack;
    open: mutants, drc, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, structure, bench, equiv, antenna, placement, crossings,
grid, parasitics, coverage, corners, exceptions, constrained, sdc, gatesim,
power (49.8 mW on the workload), macros, ir, rtl, lvs and goals.

=============  ==============================================================
Check          run10
=============  ==============================================================
slack          setup -4.55 ns in func (45 endpoints, -39.0 ns in all) and
               in mbist (20 endpoints), slow corner; hold (+0.05 ns),
               recovery and the rest met in every mode and corner, so the
               pending rows for hold and recovery failed as unused
electrical     104 slew and 100 capacitance pins over (slow), one clock
               buffer at fanout 24
clocks         clock pin slew 501 ps at the typical corner (277 pins); port
               register skew passes in every mode
routing        every rule met, so the pending row for the rules failed as
               unused; top_layer (tool row)
drc            M1Fil.h in 2 windows; run9's M2.a and M2.b spots are gone.
               1,032 Pad.fR markers where a bond pad meets its I/O cell are
               not counted by the check
mutants        25 of 30, one more proved equivalent
record         setup, excepted endpoints and power differ from run9b's row
=============  ==============================================================

The own checks on the final layout:

=============================  ================================================
Check                          run10
=============================  ================================================
clock insertion and skew       FAIL: core_clk skew 1.06 ns slow, 0.81 ns
                               typical, 0.63 ns fast; if_clk 0.75 ns slow,
                               typical and fast pass; insertion at most
                               3.48 ns (scan_clk, slow)
current density                PASS, VDD Metal1 66.6% of the limit at 1.25
                               times the workload's power
floorplan and scan plan        PASS, 53.7% utilization, no signal wire above
                               Metal5
scan shift on 6_final.v        PASS, 8 chains of 851 to 1,103 flops
memory BIST on 6_final.v       PASS, 11 SRAMs, 19 passed, 0 failed
four-state X check             PASS, RTL and netlist, 9,030 samples, 0 errors
=============================  ================================================

``make signoff`` ended with an error, from the sign-off verdict and the clock
check, after about 7 hours in all on a machine that other runs shared.

The worst setup path runs from the BIST compare pipeline of buffer bank 0
(``u_core.u_bufmgr.g_bank[0].u_sram.expect_pipe[1]``) to the connection map's
error flag, through buffers that the ECO added::

    wire25403/X (sg13g2_buf_1)      4 loads  0.363 pF  slew 2.291  +1.701 ns
    wire25401/X (sg13g2_buf_1)      6 loads  0.328 pF  slew 2.061  +1.578 ns
    load_slew25399/X (sg13g2_buf_1) 3 loads  0.280 pF  slew 1.761  +1.345 ns

(the ECO's own timing of its result, nominal RC). Each single-strength buffer
drives a long net after the full reroute. The ECO repaired on OpenRCX's
nominal extraction, which reads far better than sign-off's maximum-RC corner
on the same database:

=====================================  ==========  =============
run10's routed database, before ECO    setup WNS   hold WNS
=====================================  ==========  =============
OpenRCX, nominal (flow SDC)            -2.69 ns    -1.07 ns
sign-off's parasitics (flow SDC)       -3.93 ns    -0.99 ns
=====================================  ==========  =============

After its two rounds the ECO read -3.27 ns on its own extraction, worse than
after its first round (-2.32 ns), and sign-off read -4.55 ns.

run11: the ECO on sign-off's parasitics
---------------------------------------

Each ECO round now runs sign-off's parasitics check on the routed database
first and repairs on its slow and fast SPEF (commit e5d0744). run11 is
``make signoff`` in a fresh clone at e5d0744, which also holds the reset
controller fix (5f1dc88). Its ECO, in its log:

=============================  ===========  ===========  ==========
run11 ECO                      setup WNS    hold WNS     slew / cap
=============================  ===========  ===========  ==========
round 1, before (sign-off RC)  -3.57 ns     -0.38 ns     444 / 190
round 1, after (nominal RC)    -0.95 ns     +0.07 ns     153 / 61
round 2, before (sign-off RC)  -1.95 ns     +0.02 ns     190 / 81
round 2, after (nominal RC)    -0.03 ns     +0.09 ns     128 / 47
=============================  ===========  ===========  ==========

run11 was stopped in the metal fill, after 6_final.odb and the unfilled GDS
were written, because its fill and run10's DRC together left under 7 GB of
memory. Its 6_final.odb was then judged with ``signoff run --only timing``
(in run11's clone, so its pending list is that of e5d0744):

=============================  ==================  ==================
Sign-off, timing group         run10               run11
=============================  ==================  ==================
setup, func and mbist, slow    -4.55 ns (45, 20)   -0.90 ns (67, 67)
hold, recovery                 met                 met
clock pin slew, typical        501 ps (277 pins)   372 ps (229 pins)
slew / capacitance (slow)      104 / 100           110 / 32
parasitics                     pass                fail: 1 net
=============================  ==================  ==================

run11's worst setup path runs from ``u_core.u_reset.sweep_active`` to
``u_core.u_translator.conn[8]`` (67 endpoints, -29.1 ns in all). The
parasitics check found one net of 55,295 with partial parasitics in every
corner, net22042, from place22043/X (sg13g2_buf_1) to seven gate inputs,
which suggests an open. The router reported no violations after the ECO's
second round, and the ECO's own parasitics checks before each round passed,
so the open came with the second round's reroute. LVS did not run on run11.
