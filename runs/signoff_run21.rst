Sign-off of run21
=================

run21 is ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone
at 513f86e, with an empty HOME and nothing pulled. It is the first whole run of
the ECO's detour repeaters, with buffer removal off and a third signal round
(``runs/eco_run19.rst``). It took 4 hours 34 minutes on 7 threads: 58 minutes
from synthesis to the routed chip, 93 for the ECO, 35 for the finishing steps
and the GDS, 78 for the sign-off command and 6 for the own checks. run20 ran
beside it until 12:52.

Verdict
-------

::

    SIGNOFF OPEN southerly_iwf (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the rows of the pending list: the mutation score (25 of
30, the same draw and the same five survivors as the row names) and the
routing tool row (the same 68 signal ports, whose terminals lie on the bond
pads on TopMetal2). ``lock`` is not applicable because the clone has no locked
limits beside it; ``record`` wrote 14 figures to ``runs/signoff.csv``.

The groups, in the order they ended (the lock line is paraphrased, the others
are as printed)::

    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  grid         11 of 11 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  crossings    12 of 12 items passed, 223 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 279 s
    PASS  electrical   28 of 28 items passed, 283 s
    PASS  slack        60 of 60 items passed, 289 s
    PASS  corners      15 of 15 items passed, 291 s
    PASS  clocks       15 of 15 items passed, 570 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  constrained  26 of 26 items passed, 571 s
    PASS  sdc          33 of 33 items passed, 572 s
    OPEN  routing      5 of 6 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 1119 s
    PASS  power        4 of 4 items passed, 1141 s
    PASS  macros       23 of 23 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  rtl          6 of 6 items passed, 2980 s
    OPEN  mutants      1 of 2 items passed, 3014 s
    PASS  drc          3 of 3 items passed, 4025 s
    PASS  lvs          26 of 26 items passed, 4384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN southerly_iwf (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

    figures: bench_frame_interval_cycles=185.51 synth_cells=52376 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=1.0225e+06 wire_length_um=5.1258e+06 power_mw=49.911 period_ns=11.428 setup_slack_ns=0.42309 hold_slack_ns=0.05119 timed_endpoints=86877 exceptions=18 excepted_endpoints=19850 max_delays_ns=11.428

The ECO, round by round
-----------------------

Each round's figures before repair are sign-off's own extraction of the routed
chip, with the flow SDC (worst of the slow and fast corners):

=======  ================  ================  ============================================
Round    Setup before      Hold before       What the round did
=======  ================  ================  ============================================
1        -0.108 ns         -0.347 ns         99 macro pins buffered, 5 nets given 11
                                             repeaters (routed 2.3 to 4.2 mm), 269 cells
                                             new, resized or moved on 525 nets
2        +0.424 ns         -0.118 ns         3 macro pins buffered, no detour, 32 cells
                                             on 65 nets
3        +0.423 ns         +0.022 ns         no detour, 3 cells on 6 nets
=======  ================  ================  ============================================

Sign-off's slack group then read +0.423 ns setup and +0.051 ns hold. The
setup that round 1 left stood in rounds 2 and 3 and in sign-off, unlike
run19's, whose rounds read each repair as a gain that the next extraction did
not show. Before the signal rounds the clock leaf step found 299 clock pins over
110 ps on 42 leaves, made 13 twins and moved 66 drivers (37 of them far from
their sinks); no clock net had a detour. The clock balance put 7 delay cells in,
and core_clk went from 2.203 to 2.950 ns (0.747 ns of skew) to 2.431 to
2.958 ns (0.527 ns), at the slow corner on sign-off's extraction.

Timing and clocks
-----------------

- Setup: +0.423 ns at the slow corner in func (the link SRAM's ``B_ADDR[7]``),
  +0.543 ns in mbist, +2.180 ns in shift; +3.890 ns (typical) and +5.659 ns
  (fast) in func.
- Hold: +0.051 ns at the fast corner (func and shift), +0.052 ns in mbist;
  +0.096 ns slow and +0.100 ns typical.
- Clocks: every item passes; the worst clock pin slew is 107.0 ps at the
  typical corner, against 150 ps. ``scripts/check_clocks.tcl`` at the slow
  corner: core_clk 2.416 to 2.921 ns (skew 0.504 ns), if_clk 2.412 to 2.957 ns
  (0.544 ns), scan_clk in shift 2.412 to 2.982 ns (0.570 ns), against 3.5 and
  0.6 ns; every corner and mode passes.
- Electrical: 28 of 28 items pass, with the 26 board-facing pad pins left out
  as the check notes.

Power and layout
----------------

- Power 49.91 mW on the bench's workload (clock tree 24.31 mW); static IR drop
  0.415% (4.98 mV).
- 55,943 placed cells, 41,294 logic cells, 5.13 m of wire.
- DRC: 3 of 3 items, with 1,032 markers inside the pads' black boxes not
  counted, as in every run since run10. LVS: 26 of 26 items.

Own checks
----------

Every own check in ``make signoff`` passed on run21's final layout and netlist:

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
clock insertion and skew                   15 of 15 corner and mode cases (above)
current density at 1.25 x power            worst 34.3%, a Metal1 rail of VDD
power integrity from the pads (1.25 x)     VDD 0.52%, VSS 0.42% (``power_integrity_run21.rst``)
floorplan                                  53.9% utilization, TopMetal2 0 of 530 pairs closer
                                           than 5 um, no signal wire above Metal5
scan shift on the final netlist            8 chains, 851 to 1,104 flops, 256 bits each
memory BIST on the final netlist           19 checks, all 11 SRAMs pass, 102,205 core cycles
four-state run                             0 errors in 9,030 samples, RTL and final netlist
=========================================  ==================================================

The BIST simulation's lines, SRAM by SRAM::

    BIST PASS ready 1470 core cycles after reset, STATUS 00000001
    BIST PASS ID reads 51570100
    BIST session: 102205 core cycles from the CTRL write to ready, STATUS 00000011
    BIST PASS STATUS showed BIST busy
    BIST PASS BIST done and ports open, STATUS 00000011
    BIST PASS STATUS shows no BIST failure
    BIST PASS CTRL BIST start cleared, CTRL 00000000
    BIST PASS BIST_RESULT done, reads 00010000
    BIST PASS SRAM 0 passes, first failing address 000
    BIST PASS SRAM 1 passes, first failing address 000
    BIST PASS SRAM 2 passes, first failing address 000
    BIST PASS SRAM 3 passes, first failing address 000
    BIST PASS SRAM 4 passes, first failing address 000
    BIST PASS SRAM 5 passes, first failing address 000
    BIST PASS SRAM 6 passes, first failing address 000
    BIST PASS SRAM 7 passes, first failing address 000
    BIST PASS SRAM 8 passes, first failing address 000
    BIST PASS SRAM 9 passes, first failing address 000
    BIST PASS SRAM 10 passes, first failing address 000
    BIST PASS every BIST_FAIL_ADDR reads 0 (0 do not)
    BIST 19 passed, 0 failed

Views, pinout and pin timing
----------------------------

``make views`` and ``make views-check`` on run21's final database passed. The
GDS has one top cell, 3400 x 3400 um, with 24 seal ring shapes and 2,466,792
fill shapes on 9 layers; the abstract's 72 pins equal the netlist's ports;
both netlists link (56,042 logical and 275,658 physical instances); each SPEF
leaves no driver partly annotated (698 have no parasitics at all). The slow,
typical and fast models give the latest clock-to-out into 8 pF as 8.485,
5.265 and 3.583 ns (``frame_out_data[1]``). ``make pinout PINOUT_RUN=run21``
wrote ``doc/pinout.rst`` and ``make pin-timing PIN_TIMING_RUN=run21`` the pin
timing table of the integration notes.

Release bars
------------

``signoff run signoff/southerly_iwf.toml --release`` on run21's database, in
its clone with 7 threads (66 minutes, beside CI's ci13), ended::

    SIGNOFF FAIL southerly_iwf (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars no item may be open, so the two pending rows fail it.
Every other group passed, and the record group compared run21's row in
``runs/signoff.csv`` with the run's figures and passed 16 of 16.
