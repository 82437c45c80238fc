Sign-off of run22 and run23
===========================

run22 is ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone
at 60e0970, with ``env -i`` (an empty environment and an empty HOME), nothing
pulled, and the locked limits beside the clone. 60e0970 is the flow of run21
with the clock tree's SRAM leaf order fixed (``runs/repeat_run22.rst``). It
took 3 hours 53 minutes on 7 threads, with run23's flow beside it: 45 minutes
from synthesis to the routed chip, 78 for the ECO, 33 for the finishing steps
and the GDS, 71 for the sign-off command and 7 for the own checks.

Verdict
-------

::

    SIGNOFF OPEN southerly_iwf (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the rows of the pending list: the mutation score (25 of
30, the same draw and the same five survivors as run18 and run21) and the
routing tool row (the same 68 signal ports on the bond pads). The lock group
passed this time (0 of 89 locked files missing or changed), since the clone had
the locked limits beside it. ``record`` wrote 14 figures to
``runs/signoff.csv``::

    figures: bench_frame_interval_cycles=185.51 synth_cells=52376 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=1.0224e+06 wire_length_um=5.1242e+06 power_mw=49.899 period_ns=11.428 setup_slack_ns=0.18147 hold_slack_ns=0.05003 timed_endpoints=86895 exceptions=18 excepted_endpoints=19886 max_delays_ns=11.428

Three own checks did not run inside ``make signoff``. With ``env -i`` the
environment had no ``PDK_ROOT``, which the scan shift, BIST and four-state
scripts read, and each stopped on ``PDK_ROOT: unbound variable``. The Makefile
exports it since 6cad405. The three scripts were then run by hand in run22's
clone with ``PDK_ROOT=/opt/pdk`` on the same netlist, and all passed (below).

The ECO, round by round
-----------------------

Each round's figures before repair are sign-off's own extraction of the routed
chip, with the flow SDC (worst of the slow and fast corners):

=======  ================  ================  ============================================
Round    Setup before      Hold before       What the round did
=======  ================  ================  ============================================
1        +0.435 ns         -0.278 ns         95 macro pins buffered, no detour, 269 cells
                                             new, resized or moved on 536 nets
2        +0.569 ns         -0.051 ns         3 macro pins buffered, no detour, 40 cells
                                             on 77 nets
3        +0.179 ns         +0.050 ns         no detour, 3 cells on 6 nets
=======  ================  ================  ============================================

Round 2's extraction failed the parasitics check on one net,
``u_core.u_reassembler.u_state.expect_pipe[1]``, which round 1's reroute had
left open, so round 2 read the chip with that net unextracted. Round 2 rerouted
it, and round 3's extraction and the final check passed. The flow only stops on
an open net in the final check, so a round can read an incomplete extraction;
run23 did the same, with the same net. Before the signal rounds the clock leaf
step found 344 clock pins over 110 ps on 48 leaves, made 13 twins and moved 68
drivers (33 of them far from their sinks). The clock balance put 9 delay cells
in, and core_clk went from 2.208 to 3.041 ns (0.833 ns of skew) to 2.531 to
3.056 ns (0.525 ns) at the slow corner.

Timing and clocks
-----------------

- Setup: +0.181 ns at the slow corner in func and mbist, on the board input
  ``cell_in_enb_n`` to ``u_core.u_cell_rx.out_word[4]``; +2.487 ns in shift;
  +3.812 ns (typical) and +5.595 ns (fast) in func. run21's worst was +0.423 ns
  on the link SRAM's address.
- Hold: +0.050 ns at the fast corner in func and shift (``u_core.u_spi`` into
  the connection map SRAM's ``A_DIN[44]``), +0.054 ns in mbist; +0.212 ns slow
  and +0.118 ns typical.
- Clocks: every item passes; the worst clock pin slew is 105.9 ps at the
  typical corner, against 150 ps. ``scripts/check_clocks.tcl`` at the slow
  corner: core_clk 2.493 to 3.006 ns (skew 0.514 ns), if_clk 2.520 to 2.956 ns
  (0.436 ns), scan_clk in shift 2.520 to 3.068 ns (0.548 ns), against 3.5 and
  0.6 ns; every corner and mode passes.
- Electrical: 28 of 28 items pass, with the 26 board-facing pad pins left out
  as the check notes.

Power and layout
----------------

- Power 49.90 mW on the bench's workload (clock network 24.29 mW); static IR
  drop 0.417% (5.00 mV).
- 55,909 placed cells, 5.12 m of wire.
- DRC: 3 of 3 items, with 1,032 markers inside the pads' black boxes not
  counted, as in every run since run10. LVS: 26 of 26 items.

Own checks
----------

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
clock insertion and skew                   15 of 15 corner and mode cases (above)
current density at 1.25 x power            worst 30.8%, a Metal1 rail of VDD
power integrity from the pads (1.25 x)     VDD 0.52%, VSS 0.42% (``power_integrity_run22.rst``)
floorplan                                  53.9% utilization, TopMetal2 0 of 530 pairs closer
                                           than 5 um, no signal wire above Metal5
scan shift on the final netlist            8 chains, 851 to 1,104 flops, 256 bits each (by hand)
memory BIST on the final netlist           19 checks, all 11 SRAMs pass (by hand)
four-state run                             0 errors in 9,030 samples, RTL and final netlist
                                           (by hand)
=========================================  ==================================================

The floorplan check of 60e0970 does not trace the scan chains. The check of
58e91d9, run on run22's final database, traced all 8 chains from pad to pad,
8,316 of 8,316 scan flops, with the heads 251 to 837 um from their scan-in pads
and the tails 264 to 1,041 um from their scan-out pads (15 to 46 um from their
scan-out muxes).

Views, pinout and pin timing
----------------------------

``make views`` and ``make views-check`` on run22's final database passed. The
GDS has one top cell, 3400 x 3400 um, with 24 seal ring shapes and 2,463,381
fill shapes on 9 layers; the abstract's 72 pins equal the netlist's ports;
both netlists link (56,008 logical and 275,638 physical instances); each SPEF
leaves no driver partly annotated, and the 698 drivers without parasitics are
grouped as on run21, none on routed wire. The slow, typical and fast models
give the latest clock-to-out into 8 pF as 8.422, 5.206 and 3.530 ns
(``frame_out_data[1]``). ``make pinout PINOUT_RUN=run22`` wrote
``doc/pinout.rst``, ``make pin-timing PIN_TIMING_RUN=run22`` the pin timing
table of the integration notes, ``make clock-power CLOCK_POWER_RUN=run22``
``runs/clock_power_run22.rst`` and ``make layout-image`` the picture in the
README.

run23, the second clean run
---------------------------

run23 is a fresh clone of 60e0970 with ``env -i`` and nothing pulled, whose
``make gds NUM_CORES=7`` ran beside run22 and gave the same database at every
stage (``runs/repeat_run22.rst``). Before its sign-off step the clone took
369cc0d (run22's record row, ``runs/signoff.csv`` only) and 7b1579c (the
export of ``PDK_ROOT``), so that its record check compares it with run22's
row, and then ran ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release``. That
``make`` repeated the finishing and GDS steps, which are not file targets, and
``strmcmp`` found the new GDS equal to run22's. Two earlier starts of the
sign-off step in this clone were stopped before they ended: one by a
``make -n signoff``, which runs a recipe line that calls ``make``, and one to
add ``--release``. The run that counts ended::

    SIGNOFF FAIL southerly_iwf (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars the two pending rows fail rather than stay open, and
every other group passed, the lock and the record among them
(``PASS  record       16 of 16 items passed``). All 95 figures of its report
(timing, power, area, wire, endpoints, coverage, mutants, IR, DRC; the
check times left out) equal run22's. The sign-off command took 60 minutes. Every own check in
``make signoff`` then passed inside the run, the scan shift, BIST and
four-state simulations included, with the same figures as run22 (clock
insertion and skew in 15 cases, current density 30.8%, power integrity,
floorplan, 8 chains, 11 SRAMs, 0 unknowns in 9,030 samples). ``make`` exits
with 2, because the sign-off verdict under the release bars is FAIL.
