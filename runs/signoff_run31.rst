Run31: layout and sign-off of the RTL at 3b1a1bd
================================================

run31 takes the RTL that mends the cut cells on ``cell_out``, the closing
byte on ``frame_out`` after an interface reset and the poll answers on a
cell's start edge (46b8607 and 3b1a1bd) through the unchanged flow. It is
``make gds NUM_CORES=10`` in a fresh clone of 3b1a1bd with ``env -i`` (an
empty environment and HOME) on cores 0 to 9, then the recipe of ``make
signoff`` by hand in the same clone: the stage fingerprints, ``signoff run
signoff/southerly_iwf.toml -D build=... --out build/signoff/southerly_iwf -j 13
--record`` on cores 0 to 12, and the project's own checks. The recipe ran by
hand because the finish stage of OpenROAD-flow-scripts writes ``6_final.gds``
again on every ``make`` call.

Flow
----

The flow ran from 20:57 to 22:53 (1 hour 56 minutes): placement at 21:04,
clock tree at 21:07, global route at 21:14, detailed route at 21:29 with 0
violations, the routed ECO until 22:21, and the sealed and filled GDS at
22:53. The global-route repair ended at ``worst slack max 0.102`` and ``tns
max 0.000``. The routed ECO's rounds, on sign-off's extraction:

=====  ==================  =================  ==============================
Round  Setup before (ns)   Hold before (ns)   Cells changed
=====  ==================  =================  ==============================
1      +0.477              -0.198             235 on 470 nets
2      +0.188              +0.001             15 on 30 nets
3      +0.140              +0.039             1 on 2 nets
hold   .                   .                  10 on 20 nets
=====  ==================  =================  ==============================

Sign-off
--------

The sign-off command ran from 23:35 to 00:32 (57 minutes) and ended::

    SIGNOFF OPEN southerly_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_interval_cycles=185.51 synth_cells=53713 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.8756e+05 wire_length_um=5.1546e+06 power_mw=36.714 period_ns=11.428 setup_slack_ns=0.14016 hold_slack_ns=0.061352 timed_endpoints=87809 exceptions=18 excepted_endpoints=20240

The routing group stays open on its pending tool row, with the same 68 signal
ports whose terminals sit on the bond pads::

    fail top_layer: 68 nets above Metal5: cell_in_addr[0] on TopMetal2 at 2480.000 105.000 um, ...

Every other group passed. Against run29 (809f87e's layout):

=============================  ====================  ====================
Figure                         run29                 run31
=============================  ====================  ====================
Setup, func slow               +0.655 ns             +0.140 ns
Setup, mbist / shift slow      +0.746 / +2.928 ns    +0.538 / +1.895 ns
Hold, fast                     +0.061 ns             +0.061 ns
Hold, typical / slow           +0.113 / +0.167 ns    +0.115 / +0.194 ns
Power (workload, typical)      36.78 mW              36.71 mW
Clock power                    11.25 mW              11.16 mW
Static IR drop, VDD            0.288%                0.286%
Cells after synthesis          53,121                53,713
Placed cells                   56,217                57,483
Utilization                    53.3%                 53.4%
Clock pin slew, typical        107.3 ps              105.7 ps
DRC, LVS                       0, clean              0, clean
Lines, branches covered        97.3%, 95.1%          97.0%, 94.5%
Mutants, control               26 of 30, 15 of 20    26 of 30, 15 of 20
=============================  ====================  ====================

The worst setup path runs from the translator's header buffer to a payload
SRAM's data input (``u_core.u_translator.hdr_buf[0]`` to
``u_core.u_bufmgr.g_bank[2].u_sram.g_2048x64.u_macro/A_DIN[63]``), so it is
not in the ports that the mends changed. The new RTL adds about 600 cells and
the placement moved, and this is the margin the same flow reached on it.
``--record`` wrote the figures above to ``runs/signoff.csv``.

Own checks
----------

On run31's final database and netlist:

- ``make check-clocks`` fails one of its 18 rows. In shift at the slow corner
  ``scan_clk`` reaches 8,432 sinks from 2.467 to 3.091 ns, a skew of 0.624 ns
  against the specification's 0.6 ns (run28: 0.525 ns). ``core_clk`` (2.531 to
  3.028 ns, 0.497 ns) and ``if_clk`` (2.467 to 2.831 ns, 0.364 ns) pass in func
  and mbist, and every fast and typical row passes. The flow balances each
  functional tree by itself, and in shift one clock drives both, so the if_clk
  tree's earliest sinks and the core_clk tree's latest set the figure. It is
  listed in ``signoff/pending``. Sign-off's clocks group passed, since its
  port skew limit in shift is 1.2 ns (0.316 ns).
- ``make check-current-density`` passed at 19.6% (a VDD Metal1 rail), and
  ``make pi-report`` gave 0.36% on VDD and 0.31% on VSS at 1.25 times the
  workload's power.
- ``make check-floorplan`` passed: 53.4% utilization, 8 chains traced from pad
  to pad with 8,408 of 8,408 scan flops, 0 of 530 TopMetal2 supply shapes
  closer than 5 um, and no signal wire above Metal5.
- The scan shift, memory BIST and four-state simulations of the final netlist
  failed at first, because the hand-run recipe left ``PDK_ROOT`` out of the
  empty environment (``PDK_ROOT: unbound variable``). Run again with
  ``PDK_ROOT=/opt/pdk``, all three passed: 8 of 8 chains shifted, 11 of 11
  SRAMs in 102,205 core cycles from the CTRL write to ready, and 0 errors in
  9,030 samples on the RTL and on the netlist.

Not run on run31: ``make views`` and ``make views-check``, ``make
pin-timing``, ``make clock-power``, ``make iovdd-current`` and ``make
shift-margins``, so the hand-off views and the integration notes' pin timing,
clock power by level and IOVDD figures are still run28's and run29's.
