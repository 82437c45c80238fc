Whole run on the RTL with dbb4caa (run14)
=========================================

run14 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone
at commit 0b94170, with an empty HOME and nothing pulled. It carries the RTL
of dbb4caa, the clock balance step and the ECO that estimates its changed nets
by placement (``runs/eco_run13.rst``). It took 21 minutes from synthesis to
global route, 28 for detailed routing, 68 for the ECO and 35 for the finishing
steps and the GDS on 8 threads, with other runs beside it, and the sign-off
78 minutes more.

Stage by stage
--------------

Setup is at the slow corner with the specification's derates and
uncertainty, hold at the fast corner.

====================================  ===========  ========  ==========================
Stage                                 Setup WNS    Hold WNS  Source
====================================  ===========  ========  ==========================
after the tree (placement estimate)   +0.290 ns    +0.087    flow, fitted RC
global route, after its repair        +0.112 ns    .         flow, fitted RC
routed, after the clock balance       -0.149 ns    -0.727    sign-off's parasitics
after the first signal round          -0.364 ns    -0.235    sign-off's parasitics
final                                 -0.501 ns    +0.015    sign-off, every mode
====================================  ===========  ========  ==========================

The tree builder gave run14 a different tree from run13's on the same placement
(the two ``4_cts.odb`` differ, while ``3_place.odb`` is byte for byte the
same). After routing, run14's south trunk net (``clkbuf_tap_core_south_net``,
1,040 um between its pins) carried 0.604 pF against run13's 0.258 pF, because
its global route went round the west (guides from x 871 um, against 1,598 um on
run13), so the whole south tree arrived about 0.32 ns later. The core clock
then read 2.196 to 3.488 ns at the slow corner before the balance. The clock
balance added eight delay cells to five core_clk subtrees and brought skew to
0.509 ns, with the latest sink at 3.387 ns on the final layout (limit 3.5 ns).

The first signal round lost 0.2 ns of setup. It split the 50 routed nets whose
antenna diodes took them over the fanout limit of 8, putting ``sg13g2_buf_1``
cells at the far end of long wires, and the final worst path (the buffer
manager's free counter to the link SRAM's ``B_MEN``) runs through one of them
(``fanout26473``). Sign-off counts diodes as capacitance only, and the fix
(0c5f1f0) is measured in ``runs/eco_run13.rst``.

Sign-off
--------

``SIGNOFF FAIL``: 24 groups passed, among them drc (0 markers, the 1,032 markers
inside the pads' black boxes not counted), lvs, clocks, ir (0.41%), antenna,
equiv, gatesim and power (49.97 mW on the workload). Open: slack (the setup
item above), electrical, mutants (25 of 30) and the routing tool row. record
failed only because the pending list still held its row while ``--record``
wrote the figures, so run14's row is now ``runs/signoff.csv`` and the row is
gone.

===============================  ==========================  ===========================
Figure                           run14                       Limit
===============================  ==========================  ===========================
setup, func, slow                -0.501 ns (8 endpoints)     0
setup, mbist, slow               +0.098 ns                   0
hold, worst (shift, fast)        +0.015 ns                   0
slew / capacitance pins, slow    101 / 53                    0
clock pin slew, typical          127 ps                      150 ps
static IR drop                   0.41% (4.97 mV)             1.6%
placed cells, utilization        56,106, 53.9%               .
===============================  ==========================  ===========================

The project's clock check passes core_clk and if_clk at every corner in func
and mbist (slow: core_clk 2.878 to 3.387 ns, skew 0.509 ns; if_clk 2.347 to
2.852 ns, 0.505 ns) but fails scan_clk in shift at every corner (1.101 ns slow,
0.817 typical, 0.685 fast). In shift mode scan_clk drives both trees, and the
clock balance had lined each tree up with its own latest sink, 0.54 ns apart.
It now balances both trees to the latest sink of either clock (f8c60d2), not
yet tried in a run. Current density passes (worst 26.5% of the Metal1 limit on
VDD at 1.25 times the workload's power), and so do the power-integrity report
(VDD 0.52%, VSS 0.42% at 1.25 times, fed only at the supply pads), the
floorplan check (53.9%, 0 of 530 TopMetal2 pairs too close, no signal wire
above Metal5), the scan shift (8 chains), memory BIST (11 of 11 SRAMs) and the
four-state run (0 errors in 9,030 samples) on the final netlist.
