Routed skew, the clock balance and the ECO's new-net estimates (run13)
=====================================================================

run13 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone
at commit 1cb5d5a, with an empty HOME and nothing pulled. It is the first
whole run on the RTL with dbb4caa. It routed in about 55 minutes and stopped
in the ECO's first signal round.

Where it stopped
----------------

The ECO of 11389e7 gave every net a global-route estimate and then read
sign-off's SPEF over it, so that the nets that repair adds would have a wire
(run12 had lost 1.2 ns through a ``buf_1`` on 0.31 pF that repair saw with
none). On this database the resizer could not rebuild a changed net from the
stored guides::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_65817_/Y' and net '_25231_' at grid (1854000, 903600): found route to 1 pins, expected 2

The same call works on the kit's small test design. The ECO now reads the SPEF
alone and sets the estimate source to placement, so that only the nets repair
changes are estimated, with the fitted layer RC (0b94170).

Clock skew after routing
------------------------

On sign-off's extraction at the slow corner, after the clock leaf step, the
core clock arrived from 2.173 to 2.959 ns (0.786 ns of skew, against 0.6). The
placement estimate after the tree had read 2.286 to 2.818 ns (0.532 ns). No
single sink was to blame: 2,078 sinks on 283 leaves arrived more than 0.55 ns
before the latest, most of them under two subtrees, the BIST gated clock
below the north delay chain (2.173 to 2.372 ns) and the east tap (2.386 to
2.645 ns). The trim of single sinks in the ECO stops at 40, so it left them.

``flow/clock_balance.tcl`` now runs after the clock leaf step. It walks each
tree from its clock port and, at the top of every subtree whose sinks all
arrive more than 0.48 ns before the clock's latest sink, puts delay cells in
front of the top buffer until the earliest sink is inside. On a copy of
run13's routed database it added three cells and routed clean:

=====================================  ===========  ===========
core_clk, sign-off's SPEF              before       after
=====================================  ===========  ===========
subtree below north delay chain        2.173 ns     +0.331 ns (dlygate4sd1, buf_2)
east tap subtree                       2.386 ns     +0.105 ns (buf_2)
skew slow / typical / fast             0.786 ns     0.481 / 0.429 / 0.397 ns
latest insertion, slow                 2.959 ns     2.932 ns
=====================================  ===========  ===========

The figures after are ``scripts/check_clocks.tcl`` in func mode on sign-off's
extraction of the balanced copy. if_clk stayed at 0.469 ns.

The first signal round on that copy
-----------------------------------

The first signal round of the ECO (placement estimates for changed nets) ran
on the balanced copy, 4 threads. It started at +0.229 ns setup and -0.254 ns
hold on sign-off's SPEF, with 226 slew and 134 capacitance pins over, and
inserted 183 buffers (58 fanout, 201 slew, 198 capacitance violations) and 7
hold buffers. Sign-off's extraction of the result read:

====================  =========  =========
Figure                before     after
====================  =========  =========
setup, slow           +0.229 ns  -0.711 ns
hold, fast            -0.254 ns  -0.029 ns
slew / capacitance    226 / 134  124 / 83
====================  =========  =========

The worst path now ends at the link SRAM's ``B_MEN`` and passes two new fanout
buffers, ``fanout26497`` (0.93 ns from its driver's pin) and ``fanout26463``
(0.46 ns), both ``sg13g2_buf_1``. Their loads are four and five
``sg13g2_antennanp`` diodes and four gates each. The diodes that routing adds
for antennas count against the kit's fanout limit of 8, so the ECO splits nets
that met the limit before routing, and the resizer places a ``buf_1`` next to
the loads, 817 um from the driver of ``fanout26497``, whose input net was
routed with 0.47 pF. The placement estimate of that net was not printed. The
Sign-off itself counts antenna diodes as capacitance and not as fanout (its
electrical note, and fanout passes on the same copy before the ECO, at most 7
of 8), so the ECO now reads run-time copies of the standard-cell Liberty in
which the diode's pin has no fanout load (0c5f1f0). All 58 fanout violations of
the copy were diodes. The same first round on the same balanced copy then
inserted 58 buffers instead of 183, and changed 144 cells on 291 nets:

====================  =========  ================  ================
Figure                before     after, 0b94170    after, 0c5f1f0
====================  =========  ================  ================
setup, slow           +0.229 ns  -0.711 ns         +0.317 ns
hold, fast            -0.254 ns  -0.029 ns         -0.054 ns
slew / capacitance    226 / 134  124 / 83          115 / 81
====================  =========  ================  ================

These are OpenSTA with the flow SDC on sign-off's extraction of each result
(slow and fast corners), and the slew and capacitance counts include the pad
pins that face the board's 8 pF, which sign-off does not judge.

Slew and capacitance
--------------------

repair_design leaves most extracted slew misses as they are: it judges each
net on its own wire model, and run14's second round reported 143 slew misses
and inserted 14 buffers. The ECO now sizes the driver of each net still over
a limit one step a pass, and gives a net whose driver cannot grow (a register,
whose size the ECO keeps, or the largest size) a ``buf_4`` at the middle of
its loads. On the copy after the first round this left 9 of 123 misses off the
pads, on the ECO's own estimate, in three passes (100 drivers sized, 50 nets
buffered). Most of the misses were the reassembly state SRAM's ``A_DIN`` and
``A_ADDR`` pins (up to 1.76 ns against 0.60 ns), driven by registers. This
step has not been through a reroute and an extraction yet.

The fixes in a whole run (run15)
--------------------------------

run15 is ``make signoff NUM_CORES=6`` in a fresh clone at 0c5f1f0 (the diode
fanout fix), with the electrical step (0d20009) pulled before its ECO. Its tree
and trunk routing came out like run13's (core_clk 2.197 to 2.899 ns before the
balance), and the balance added four cells. On sign-off's extraction of the
routed chip after both signal rounds, with OpenSTA and the flow SDC:

==========================  ==========  ================  ==========
Figure                      routed      after round 1     final
==========================  ==========  ================  ==========
setup, slow                 +0.154 ns   +0.323 ns         +0.325 ns
hold, fast                  -0.250 ns   -0.019 ns         +0.026 ns
slew / capacitance          259 / 132   39 / 48           31 / 37
==========================  ==========  ================  ==========

Of the 68 misses left, 52 are pad pins facing the board's 8 pF, which sign-off
does not judge. The other 16 are five SRAM BIST inputs (up to 0.93 ns against
0.60 ns) and eleven descriptor SRAM ``A_DOUT`` outputs over their 60 fF limit
(up to 0.13 pF). ``scripts/check_clocks.tcl`` on the same database and SPEF
passes func and shift at the slow and fast corners (core_clk skew 0.510 ns,
if_clk 0.493 ns, scan_clk 0.544 ns slow).

run15's sign-off then read setup and hold met in every mode and corner; its
slack group failed only on the setup row that the pending list still held,
which is now removed. Its electrical group left 5 slew pins (SRAM BIST inputs,
the worst the bucket-state SRAM's ``A_BIST_WEN`` at 0.93 ns against 0.60 ns)
and 11 capacitance pins (descriptor SRAM ``A_DOUT`` outputs, up to 131 fF
against 64 fF) at the slow corner. Its clocks group failed clock pin slew at
the typical corner on 7 of 8,316 pins, the worst 152.6 ps against 150 ps
(``u_core.u_segmenter.u_reader.free_count[5]``), in every mode; run14 had
passed it (worst 127 ps). The clock leaf step aims at 130 ps before the signal
rounds, which then reroute neighbouring nets, and no step checks clock pin slew
after them. Its DRC (0 markers) and LVS passed. The verdict was SIGNOFF FAIL,
23 groups passed; failed slack (only the stale setup row) and clocks (the pin
slew above); open electrical, mutants and the routing tool row. The project's
clock check passed every corner and mode, scan_clk in shift included (0.544 ns
slow). The remaining own checks had not finished when this was written.
