Run32: the scan clock balance on run31's repaired database, and sign-off
=========================================================================

run32 carries run31's database (the RTL at 3b1a1bd, after the routed ECO's
repair and hold rounds) on through the stage that 9ba89b8 adds after them, the
scan clock balance, and then through the finishing steps and sign-off. It ran
in a copy of run31's clone, checked out at 9ba89b8, whose build folder is a
copy of run31's with its dates kept: between 3b1a1bd and 9ba89b8 no RTL,
constraint or flow configuration changed, only ``flow/clock_balance.tcl``,
``flow/route_eco.tcl`` (the hold round's name), ``flow/flow.mk``, documents
and unit benches. ``make .../build/flow/scan_balance.log NUM_CORES=10`` with
``env -i`` (an empty environment and HOME) ran the new stage alone, and then
``make gds NUM_CORES=10``, which found every earlier stage up to date, ran the
finish stage, the GDS merge, the seal ring and the fill. The recipe of ``make
signoff`` followed by hand, as on run31: the stage fingerprints, ``signoff run
signoff/southerly_iwf.toml -D build=... --out build/signoff/southerly_iwf -j 13
--record``, and the project's own checks.

Scan clock balance
------------------

The stage ran from 03:59 to 04:15 (17 minutes; a first attempt stopped at once
on a variable that a procedure could not see, mended in the same commit before
this run). On sign-off's extraction of run31's repaired database, in shift at
the slow corner::

    [INFO FLW-1025] Clock sizing on the routed chip: clkbuf_5_11_0_clkbuf_tap_core_south_net_regs from sg13g2_buf_8 to sg13g2_buf_16, loads up to 0.084 ns at slow.
    [INFO FLW-0961] Clock balance shift before, if_clk: 8444 sinks, 2.467 to 3.091 ns, skew 0.624 ns
    [INFO FLW-0962] Clock balance shift if_clk: latest 3.091 ns, 3 early subtrees below 2.611 ns.
    [INFO FLW-0966] Clock balance: clkbuf_trunk_if_top/A, 2.467 to 2.831 ns.
    [INFO FLW-0965] Clock balance: sg13g2_buf_2 in front of clkbuf_trunk_if_top/A, 0.184 ns, earliest 2.651 ns.
    [INFO FLW-0963] Clock balance shift: 1 delay cells on 4 nets.
    [INFO FLW-0961] Clock balance shift after, if_clk: 8444 sinks, 2.620 to 3.118 ns, skew 0.497 ns

The whole interface tree fits the window as one subtree, so the stage put one
``sg13g2_buf_2`` in front of the interface trunk's first buffer, which delays
the interface tree in every mode. Two core subtrees were also below the window,
by 14 and 18 ps, less than half a ``buf_2``, and were left. The clock sizing
that the balance runs first sized one core branch buffer up. The detailed route
of the changed nets left 0 violations. The hold round that followed (hold
before it +0.014 ns on sign-off's extraction with the flow constraints) put 16
delay cells on 16 endpoints, 0 left, all of them registers clocked by
``if_clk``, whose clock now comes later: input registers of the frame and cell
receive ports, two reset synchronizer stages, one crossing synchronizer stage
and the cell port's clav output enable. Sign-off's parasitics check
then passed on the result.

The stage fingerprints of run32 differ from run31's at ``5_route`` and
``6_final`` only. The finish stage and the GDS merge took 3 minutes, the seal
ring and fill 27, and the whole of ``make gds`` 30 minutes.

Sign-off
--------

The sign-off command ran from 04:48 to 05:53 (65 minutes) and ended::

    SIGNOFF OPEN southerly_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_interval_cycles=185.51 synth_cells=53713 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.8782e+05 wire_length_um=5.1548e+06 power_mw=36.723 period_ns=11.428 setup_slack_ns=0.19787 hold_slack_ns=0.060627 timed_endpoints=87809 exceptions=18 excepted_endpoints=20240 max_delays_ns=11.428

The routing group stays open on its pending tool row, with the same 68 signal
ports whose terminals sit on the bond pads::

    fail top_layer: 68 nets above Metal5: cell_in_addr[0] on TopMetal2 at 2480.000 105.000 um, ...

Every other group passed. Against run31:

=============================  ====================  ====================
Figure                         run31                 run32
=============================  ====================  ====================
Setup, func slow               +0.140 ns             +0.198 ns
Setup, mbist / shift slow      +0.538 / +1.895 ns    +0.538 / +1.895 ns
Hold, fast                     +0.061 ns             +0.061 ns
Hold, typical / slow           +0.115 / +0.194 ns    +0.115 / +0.195 ns
Power (workload, typical)      36.71 mW              36.72 mW
Clock power                    11.16 mW              11.17 mW
Static IR drop, VDD            0.286%                0.286%
Placed cells                   57,483                57,501
Utilization                    53.4%                 53.4%
Clock pin slew, typical        105.7 ps              105.7 ps
Port skew, scan_clk, slow      0.316 ns              0.244 ns
DRC, LVS                       0, clean              0, clean
Lines, branches covered        97.0%, 94.5%          97.0%, 94.5%
Mutants, control               26 of 30, 15 of 20    26 of 30, 15 of 20
=============================  ====================  ====================

The worst setup path is still the translator's header buffer to bank 2's SRAM
data input (``u_core.u_translator.hdr_buf[0]`` to
``u_core.u_bufmgr.g_bank[2].u_sram.g_2048x64.u_macro/A_DIN[63]``), now at
+0.198 ns. Why it gained 0.058 ns was not traced. ``--record`` wrote the figures above to
``runs/signoff.csv``.

Own checks
----------

On run32's final database and netlist:

- ``make check-clocks`` passes all 15 rows. In shift at the slow corner
  ``scan_clk`` reaches 8,432 sinks from 2.564 to 3.062 ns, a skew of 0.497 ns
  against the specification's 0.6 ns (run31: 0.624 ns). ``core_clk`` is 2.531
  to 3.028 ns (0.497 ns) and ``if_clk`` 2.594 to 2.958 ns (0.364 ns) at the
  slow corner in func and mbist. The latest sink in shift came 0.029 ns
  earlier than on run31; the interface pad now drives a ``buf_2`` input where
  it drove the trunk's ``buf_16``, beside the root mux's test input, which
  would explain it, but this was not traced.
- ``make check-current-density`` passed at 19.6% (a VDD Metal1 rail), and
  ``make pi-report`` gave 0.36% on VDD and 0.31% on VSS at 1.25 times the
  workload's power.
- ``make check-floorplan`` passed: 8 chains traced from pad to pad with 8,408
  of 8,408 scan flops, heads 245 to 697 um from their scan-in pads and tails
  242 to 975 um from their scan-out pads, 0 of 530 TopMetal2 supply shapes
  closer than 5 um, and no signal wire above Metal5.
- The scan shift simulation passed 8 of 8 chains, the memory BIST simulation
  11 of 11 SRAMs in 102,205 core cycles from the CTRL write to ready, and the
  four-state run 0 errors in 9,030 samples on the RTL and on the netlist.

Views and integration figures
-----------------------------

On run32's final database and sign-off's extraction:

- ``make views`` and ``make views-check`` passed. The GDS has one top cell,
  3400 x 3400 um, with 24 seal ring shapes and 2,470,447 fill shapes on 9
  layers; the abstract's 72 pins equal the netlist's ports; the netlists link
  (57,600 logical and 282,158 physical instances); each SPEF leaves no driver
  partly annotated, and its 68 drivers without parasitics are the port and pad
  nets on the bond pads, none on routed wire. The models' clock-to-out into
  8 pF runs from 6.900 to 9.008 ns (slow), 4.099 to 5.584 ns (typical) and
  2.749 to 3.781 ns (fast), the earliest at ``frame_out_sop`` and the latest at
  ``cell_out_soc``.
- ``make pin-timing PIN_TIMING_RUN=run32`` gave setup at the slow corner of
  +0.72 ns on the frame inputs (``frame_in_sop``), +0.93 ns on the cell inputs
  (``cell_in_enb_n``), +2.53 ns and +1.91 ns on the frame and cell outputs, and
  hold at the fast corner of +0.07 ns, +0.06 ns, +0.55 ns and +0.17 ns. The
  last table was run28's (setup +0.78, +0.75, +3.10 and +2.19 ns; hold +0.07,
  +0.06, +0.48 and +0.13 ns); run31 was not measured, so the differences mix
  the RTL change with the later interface clock.
- ``make shift-margins`` gave scan in +25.389 ns setup (slow) and +0.073 ns
  hold (fast), scan out +21.710 and +0.642 ns, and ``scan_en`` +20.579 and
  +0.259 ns.
- ``make iovdd-current`` gave the same figures as on run29 (740 uA average,
  263 mA typical and 405 mA fast peak for all outputs at once).
- ``make clock-power CLOCK_POWER_RUN=run32`` gave 11.179 mW in the clock
  networks (30.4% of 36.723 mW): 10.223 mW on ``core_clk`` and 0.956 mW on
  ``if_clk``, whose balance delay cells count 15 cells and 0.034 mW.
- ``make pinout PINOUT_RUN=run32`` wrote the pinout page again: the pads are
  unchanged, and the two ``if_clk`` chains read 895 and 894 flops where the
  page still carried run28's 892 and 891.
