Clock trees sized for their load (release 1.1)
===============================================

Release 1.0's clock network drew 24.3 of the chip's 49.9 mW on the sustained
workload, nearly all of it in ``sg13g2_buf_16`` leaf drivers and branch buffers
far larger than their loads (runs/clock_power_run22.rst gives that table by
clock and tree level, from sign-off's instance table). Release 1.1 sizes each
clock buffer for its load (``flow/clock_sizing.tcl``, in the tree stage after
the SRAM leaves and the fanout twins, before the region balance) and drops the
tree builder's dummy loads.

Sizing trials at the tree stage
-------------------------------

Each trial reran only the clock tree stage from run22's placed database, and
the scratch probe of runs/clock_power_run22.rst read the result (placement
estimates with the flow's layer RC; Clock group of ``report_power`` and clock
pin slew at the typical corner, with the timer's default activity; sink
arrivals at the slow corner). The base row and trial E are from that record.
The cells are the tree's buffers (``clkbuf_*``, trunk and region taps included)
and its dummy loads.

=====  ========================================================  ==================================================  ===========  ===================  ====================  ============
Trial  Tree                                                      Tree cells                                          Clock power  Clock pin slew, typ  Insertion, slow core  Hold buffers
=====  ========================================================  ==================================================  ===========  ===================  ====================  ============
base   buf_16 only (60e0970)                                     1,777 buf_16, 31 buf_4; 623 dummy loads             23.8 mW      179 ps, 2 over       2.388 to 2.926 ns     1
E      tree builder's list, buf_8 leaves                         992 buf_16, 785 buf_8; 624 dummy loads              18.9 mW      152 ps, 1 over       2.349 to 2.774 ns     407
F      every buffer sized for 110 ps (typ) at its loads          76 buf_16, 212 buf_8, 559 buf_4, 966 buf_2; 623     12.5 mW      152 ps, 1 over       2.713 to 3.428 ns     711
G      leaves sized for 110 ps, branches for 80 ps               99 buf_16, 264 buf_8, 536 buf_4, 908 buf_2; 623     12.9 mW      152 ps, 1 over       2.481 to 3.197 ns     663
H      as G, no dummy loads                                      91 buf_16, 252 buf_8, 514 buf_4, 945 buf_2          11.6 mW      144 ps, 0 over       2.424 to 2.929 ns     645
I      as H, idle buffers removed after the gate moves (flow)    90 buf_16, 250 buf_8, 515 buf_4, 941 buf_2          11.5 mW      144 ps, 0 over       2.477 to 2.983 ns     639
=====  ========================================================  ==================================================  ===========  ===================  ====================  ============

What the trials show:

- Sizing each buffer for its load takes the tree's power from 23.8 to about
  12 mW at the tree stage. Internal power falls from 14.1 to 3.7 mW; switching
  power stays near 8 mW, since the flop clock pins and the wires do not change.
- With every level at the leaves' aim (F), each stage takes about 0.3 ns at the
  slow corner, and the latest sink moves to 3.43 ns, against the 3.2 ns aim and
  the 3.5 ns limit. Branches sized for 80 ps (G) bring it back to 3.20 ns for
  0.4 mW.
- The dummy loads (G) add 1.3 mW and hold the skew at 0.72 ns: the tree builder
  sized them for the buf_16 tree. Without them (H) the skew is 0.51 ns, as in the
  base tree (0.54 ns), and no clock pin is over 150 ps.
- The gate moves of the region balance had left seven leaf buffers without
  loads (the idle buffers of run22's table); the flow now removes them (I).
- Smaller buffers ask for about 640 hold buffers after the tree, where the
  buf_16 tree asked for one. Hold is watched in the whole runs below.
- A first version of F read 0.13 ns on an 800 um branch whose slew was 0.87 ns:
  in the tree stage's session a resized cell's nets lose their wire estimate.
  The sizing step now estimates a resized buffer's nets again at once; F to I
  are from that version.

Global route
------------

Trial I was taken through global route and the flow's global-route repair,
beside run22's own logs. Its first pass stopped the repair at -3.73 ns on the
reset table path: a ``nand4_1`` that placement leaves driving 1.65 mm (0.59 pF
and 10 ns of slew on the global route), which run22's repair had happened to
buffer and this one did not. The flow now gives every driver over the Liberty
slew limit of 2.5 ns on the global route a ``buf_8`` beside it, in a session of
its own before the repair (``flow/global_route_isolate.tcl``); the second column
is the trial with that step.

=============================================  ======================  ======================
Figure                                         run22                   Trial I
=============================================  ======================  ======================
Global route overflow                          0                       0
Global route wire length                       6,488,359 um            6,436,548 um
Metal2 / Metal3 usage                          26.96% / 24.39%         26.61% / 24.03%
Drivers over 2.5 ns buffered first             (no such step)          62
Setup before repair, global-route estimate     -4.063 ns, 471 ends     -2.640 ns, 226 ends
Setup after repair and legalization            +0.113 ns               +0.090 ns
Clock power (probe, as above)                  not probed              11.5 mW
Insertion at the slow corner (probe)           not probed              2.477 to 2.984 ns
=============================================  ======================  ======================

The overflow and usage are run22's ``5_1_grt.log`` and the trial's own; the
setup figures are the last line of each ``grt_repair.log``.

Whole runs
----------

run24 (``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``) and run25
(``make gds NUM_CORES=7``, then ``make signoff``) are fresh clones of 83d1610
with ``env -i``, built side by side on 7 threads each. Every stage fingerprint
(``make fingerprints``), from the synthesized netlist to the final database,
is the same in both; synthesis, floorplan and placement are also run22's.

=====================================================  =====================  =====================
Figure                                                 run22 (release 1.0.1)  run24
=====================================================  =====================  =====================
Tree stage: hold buffers from repair                   1                      639
Global route: drivers buffered before repair           (no such step)         62
Global route: setup after repair                       +0.113 ns              +0.090 ns
Clock ECO: leaf pins over 110 ps on the extraction     344 on 48 leaves       395 on 55 leaves
Clock ECO: leaf drivers sized up / twins / moved       (no such step) / 13 /  9 / 3 / 135
                                                       68
Clock balance, core_clk at slow, before                2.208 to 3.041 ns      2.273 to 3.181 ns
Clock balance, core_clk at slow, after                 2.531 to 3.056 ns      2.651 to 3.193 ns
ECO round 1 before repair, setup / hold                +0.435 / -0.278 ns     +0.058 / -0.553 ns
ECO round 2 before repair, setup / hold                +0.569 / -0.051 ns     +0.512 / -0.159 ns
ECO round 3 before repair, setup / hold                +0.179 / +0.050 ns     +0.304 / +0.050 ns
Routed ECO time                                        78 min                 about 170 min
=====================================================  =====================  =====================

The ECO figures are sign-off's own extraction with the flow SDC, from each
run's ``route_eco.log``; round 3 of run24 changed no cell. Of run24's 135 moved
leaf drivers, 92 stood more than 150 um from their sinks. The moves and the
reroutes they bring took the clock steps of the ECO from 03:59 to 05:14, and
each signal round about 40 minutes, against 78 minutes for run22's whole ECO.

Power before and after
----------------------

run24's sign-off (``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``, the
power group at the typical corner on the locked workload) gives the chip
36.059 mW, of which the clock network draws 10.806 mW, against run22's 49.899
and 24.294 mW. Both bounds of release 1.1 are met: at most 40.0 mW for the chip
(sign-off's goals group passed, with the new goal on ``power_mw``) and at most
12 mW for the clock trees. By level, from ``make clock-power`` on each run
(sign-off's instance table; the full run24 table follows):

=========================================  =============  =============
Level                                      run22 (mW)     run24 (mW)
=========================================  =============  =============
core_clk trunk and region taps             0.294          0.272
core_clk branch buffers                    7.743          3.754
core_clk leaf drivers                      13.131         5.864
core_clk SRAM leaves                       0.100          0.025
core_clk gates, gated subtrees             0.038          0.033
core_clk balance delay cells               0.067          0.052
core_clk clock ECO twins and repeaters     0.217          0.041
core_clk dummy loads                       0.999          none
core_clk idle buffers                      0.038          none
core_clk clock network                     22.632         10.045
if_clk clock network                       1.672          0.771
both clock networks                        24.304         10.816
flops and SRAMs                            22.797         22.445
other cells                                2.797          2.797
chip                                       49.899         36.059
=========================================  =============  =============

(sign-off's own ``clock_power_mw`` figure is 24.294 and 10.806 mW; the table
above sums the cells that the script classes as clock network.)

``make clock-power BUILD=... CLOCK_POWER_RUN=run24`` wrote the table below
(generated, not edited). Its check line found the levels and the other cells
to add up to the table's total within 0.0001 mW.


========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
Clock     Level                           Cells  Cell masters                                                                                                                                                                                Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
core_clk  clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.004           0.001         0.000       0.005
core_clk  trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.040           0.077         0.000       0.117
core_clk  region taps                         5  sg13g2_buf_16 (5)                                                                                                                                                                                   0.065           0.090         0.000       0.155
core_clk  branch buffers                    285  sg13g2_buf_4 (123), sg13g2_buf_8 (119), sg13g2_buf_16 (23), sg13g2_buf_2 (20)                                                                                                                       1.512           2.242         0.000       3.754
core_clk  leaf drivers                      716  sg13g2_buf_2 (402), sg13g2_buf_4 (238), sg13g2_buf_8 (70), sg13g2_buf_16 (6)                                                                                                                        2.036           3.828         0.000       5.864
core_clk  SRAM leaves                         7  sg13g2_buf_2 (7)                                                                                                                                                                                    0.012           0.013         0.000       0.025
core_clk  clock gates and muxes              20  sg13g2_slgcp_1 (19), sg13g2_mux2_2 (1)                                                                                                                                                              0.027           0.002         0.000       0.030
core_clk  under clock gates                 339  sg13g2_buf_2 (265), sg13g2_buf_16 (28), sg13g2_buf_4 (27), sg13g2_buf_8 (19)                                                                                                                        0.001           0.002         0.000       0.003
core_clk  balance delay cells                17  sg13g2_buf_2 (7), sg13g2_buf_4 (5), sg13g2_buf_1 (3), sg13g2_dlygate4sd1_1 (1), sg13g2_dlygate4sd2_1 (1)                                                                                            0.035           0.017         0.000       0.052
core_clk  clock ECO twins and repeaters       3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.039           0.002         0.000       0.041
core_clk  antenna diodes                     11  sg13g2_antennanp (11)                                                                                                                                                                               0.000           0.000         0.000       0.000
core_clk  clock network                    1407  .                                                                                                                                                                                                   3.772           6.273         0.001      10.045
core_clk  flops                            6614  sg13g2_sdfrbpq_1 (6542), sg13g2_sdfrbpq_2 (72)                                                                                                                                                     18.724           0.029         0.004      18.758
core_clk  macros                             11  RM_IHPSG13_1P_2048x64_c2_bm_bist (4), RM_IHPSG13_1P_512x64_c2_bm_bist (3), RM_IHPSG13_1P_256x32_c2_bm_bist (2), RM_IHPSG13_1P_1024x16_c2_bm_bist (1), RM_IHPSG13_2P_1024x32_c2_bm_bist (1)          2.386           0.003         0.009       2.397
if_clk    clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.002           0.003         0.000       0.005
if_clk    trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.023           0.050         0.000       0.072
if_clk    region taps                         3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.022           0.023         0.000       0.046
if_clk    branch buffers                     27  sg13g2_buf_8 (9), sg13g2_buf_16 (6), sg13g2_buf_2 (6), sg13g2_buf_4 (6)                                                                                                                             0.095           0.110         0.000       0.205
if_clk    leaf drivers                       94  sg13g2_buf_2 (77), sg13g2_buf_4 (13), sg13g2_buf_8 (3), sg13g2_buf_16 (1)                                                                                                                           0.121           0.248         0.000       0.369
if_clk    clock gates and muxes              16  sg13g2_slgcp_1 (16)                                                                                                                                                                                 0.012           0.000         0.000       0.012
if_clk    under clock gates                 288  sg13g2_buf_2 (162), sg13g2_buf_4 (83), sg13g2_buf_8 (25), sg13g2_buf_16 (18)                                                                                                                        0.001           0.002         0.000       0.003
if_clk    balance delay cells                28  sg13g2_buf_4 (21), sg13g2_buf_2 (5), sg13g2_dlygate4sd1_1 (2)                                                                                                                                       0.045           0.014         0.000       0.059
if_clk    antenna diodes                      5  sg13g2_antennanp (5)                                                                                                                                                                                0.000           0.000         0.000       0.000
if_clk    clock network                     465  .                                                                                                                                                                                                   0.321           0.449         0.000       0.771
if_clk    flops                            1702  sg13g2_sdfrbpq_1 (1697), sg13g2_sdfrbpq_2 (5)                                                                                                                                                       1.282           0.007         0.001       1.291
both      clock network                    1872  .                                                                                                                                                                                                   4.093           6.722         0.001      10.816
both      clock sinks                      8327  .                                                                                                                                                                                                  22.392           0.039         0.014      22.445
chip      other cells                    269870  .                                                                                                                                                                                                   0.448           2.344         0.006       2.797
chip      table total                    280069  .                                                                                                                                                                                                  26.933           9.105         0.021      36.059
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========

Sign-off of run24
-----------------

::

    SIGNOFF FAIL southerly_iwf (not signed off): 25 passed; failed: antenna, clocks; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

- Power 36.06 mW (goal at most 40.0 mW met), clock network 10.81 mW, IR drop
  0.295%. DRC and LVS (26 of 26) pass. Setup +0.304 ns and hold +0.050 ns
  (run22 +0.181 and +0.050 ns; release 1.0's run21 +0.423 and +0.051 ns).
- Clocks fail on one clock pin: ``u_core.u_translator.hdr_buf[9]`` at 181 ps
  at the typical corner against 150 ps, a flop that the tree builder hung on
  the south branch net ``clknet_5_6_0_clkbuf_tap_core_south_net_regs`` with
  three leaf buffers. Its ``buf_4`` driver was sized for placement estimates;
  the clock ECO's leaf moves lengthened that net, and on the extraction the
  south branch nets reach 178 to 359 ps at their leaf buffers' inputs. Insertion
  and skew pass (core_clk 0.595 ns of skew in sign-off's figure).
- Antenna fails on one net, ``u_core.sweep_index[6]``, Metal2 ratio 813 at
  ``_50375_/B`` against 200. The flow's own check reports it from detailed
  routing on, and none of the diodes that ``repair_antennas`` added mended it.
- Mutants (25 of 30) and the routing tool row stay open as in run22; the
  routing row was tried again and fails on the same 68 bond-pad terminals.
- Own checks inside the same ``make signoff``: ``scripts/check_clocks.tcl``
  fails scan_clk in shift at the slow corner, 2.643 to 3.270 ns, skew 0.627 ns
  against 0.6 ns; core_clk and if_clk pass in every mode and corner (func slow:
  core_clk skew from sign-off's figure 0.595 ns). Current density passes at
  20.4% of the limit on the worst Metal1 rail (run22 30.8%). Power integrity
  from the pads at 1.25 times the workload's power: VDD 0.37%, VSS 0.31% (run22
  0.52% and 0.42%). The floorplan check (53.0% utilization, 8 chains traced from
  pad to pad), scan shift on all 8 chains, memory BIST on all 11 SRAMs and the
  four-state run (0 errors in 9,030 samples) pass on run24's final netlist.

A trial on a copy of run24's routed database (a script run after the ECO's
rounds, since removed) sized the 181 ps pin's driver from ``buf_4`` to ``buf_8``
and one other leaf driver from ``buf_8`` to ``buf_16`` on the extraction; the
antenna net still broke its ratio after its reroute and after each of five
rounds of ``repair_antennas``. The trial's result was not extracted or signed
off again.

run25, built from the same commit beside run24 with every stage fingerprint
equal and a GDS that ``strmcmp`` finds equal to run24's, did not run its
sign-off: with run24's sign-off failing on two new items, release 1.1 could
not be declared from the pair, and the machine time went to the trial above.

Fixes for the clock pin and the antenna net, tried on run24's routed database
-----------------------------------------------------------------------------

Both fixes are steps of ``make eco`` (specification, "Clock buffer sizes" and
"Routed ECO"). Each was run by hand, with 4 or 8 threads, on a copy of run24's
final routed database (``5_route.odb`` after its three rounds) with the
extraction of run24's final parasitics check, with the environment that
``make eco`` gives the step. They show what the steps do on run24's layout; the
state they start from is not the one a whole run gives them (the clock balance
runs there before the signal rounds, not after), so they are not a run of the
flow.

- Antenna net. Read as a wire, ``u_core.sweep_index[6]`` runs from its register
  past three near loads to ``_50375_/B``, and from that pin a single Metal2 run of
  965 um goes south to the net's one far load, ``place22730``, where it goes up to
  Metal3. 29 antenna diodes hung on the net, the nearest 30 um from the gate.
  One signal round (``flow/route_eco.tcl`` as round 4) put ``eco4_antenna_1``
  (``sg13g2_buf_4``) beside ``_50375_`` for that far load; after its reroute
  ``check_antennas`` found 0 nets over a ratio. Setup and hold read +0.304 and
  +0.050 ns before the round on run24's extraction; the rest of the round
  changed nothing.
- Clock sizing on the routed chip (``flow/clock_balance.tcl``). The step sized
  36 buffers up on run24's slow extraction, most of them south branch drivers
  (``buf_4`` or ``buf_8`` to ``buf_16``); 25 branch nets stay over the 0.12 ns
  branch aim at some leaf buffer input even at ``buf_16`` (up to 0.36 ns at the
  slow corner), which only delays those leaves. The balance then read core_clk
  2.433 to 3.059 ns and if_clk 2.643 to 3.070 ns at the slow corner, added one
  delay cell, and left core_clk 2.554 to 3.059 ns and if_clk 2.643 to 3.070 ns.
  ``signoff run ... -D stage=5_route --only parasitics,clocks -j 8`` on the
  result: clocks 15 of 15, worst clock pin slew 113.0 ps at the typical corner
  (run24 181.36 ps), skew 0.486 ns, port skew 0.293 ns.

The whole ECO of 813f51e on run24's routed database (trial e26)
----------------------------------------------------------------

Nothing before the ECO changed after run24, and run24 and run25 built the same
database up to routing, so run24's routed database before its ECO
(``5_3_fillcell.odb``, copied as ``5_route.odb``) is what a clean run of 813f51e
reaches. On that copy, in a fresh clone of 813f51e with an empty HOME,
``make NUM_CORES=7 .../build/flow/route_eco.log`` (7 cores) ran the ECO of the
flow as committed:

==========================  ======================  ======================
Step                        run24 (a5a38c8's flow)  e26 (813f51e)
==========================  ======================  ======================
Clock ECO                   34 min                  10 min
Clock balance               39 min                  15 min
Round 1 / 2 / 3             40 / 44 / 5 min         16 / 12 / 6 min
Whole ECO with extractions  168 min                 61 min
Before round 1, setup/hold  +0.058 / -0.553 ns      +0.038 / -0.470 ns
Before round 2              +0.512 / -0.159 ns      +0.509 / -0.125 ns
Before round 3              +0.304 / +0.050 ns      +0.509 / -0.028 ns
==========================  ======================  ======================

The clock ECO again moved 135 leaf drivers and made 3 twins; its antenna loop
stopped after one round that left the one net as it was (run24: five rounds,
each a detailed route, there and five more in the balance). The balance sized 36 clock
buffers up (24 still over the branch aim at ``buf_16``), read core_clk 2.273 to
3.007 ns and if_clk 2.452 to 3.079 ns, added 9 delay cells, and left core_clk
2.553 to 3.039 ns and if_clk 2.574 to 3.101 ns at the slow corner. Round 1 split
``u_core.sweep_index[6]`` at ``_50375_`` (``eco1_antenna_1``); every later
antenna check of the ECO found 0 nets over a ratio. Round 1 also read 8 SRAM
data output nets as over a ratio, because it checked after the macro pins'
buffers had changed them; none was split, and the check now runs before those
buffers.

``signoff run ... -D stage=5_route --only parasitics,clocks,slack,antenna,electrical,corners -j 14``
on the result: the six groups pass. Setup +0.509 ns, hold +0.0433 ns (fast
corner), worst clock pin 110.8 ps at the typical corner, clock skew 0.487 ns,
port skew 0.278 ns, electrical 28 of 28. ``--only power`` on the same database
(with run24's synthesized netlist, which 813f51e builds unchanged): 36.287 mW,
goal 40 met (run24 36.059 mW); the ``clkbuf_*`` and ``clock_balance_*`` cells of
its instance table sum to 10.990 mW against 10.760 mW on run24's table by the
same sum. The project's ``scripts/check_clocks.tcl``, run by hand with the
environment of ``make check-clocks`` on e26's ``5_route.odb`` and that check's
extraction, passes in all 9 corner and mode pairs: scan_clk in shift at the slow
corner 2.561 to 3.072 ns, skew 0.511 ns (run24 0.627 ns, a fail); core_clk at
slow 2.547 to 2.972 ns, if_clk 2.561 to 3.072 ns. Hold is below release 1.0's +0.05 ns:
the rounds repair hold to 0.05 ns on estimates, and the third round started at
-0.028 ns on the extraction.

A fourth round with the hold repair at 0.08 ns (``flow/route_eco.tcl`` as round 4
with its hold margin changed for the trial only, 7 threads, on e26's result and
the extraction of its check above) changed 55 cells and left, in the same six
sign-off groups (all pass): hold +0.0779 ns, but setup +0.156 ns. Both limits sit
on if_clk input ports: the worst setup path runs from ``frame_in_sop`` through
9 hold delay cells to ``u_core.u_frame_rx.acc_data[61]``, and the worst hold path
of e26 runs from ``cell_in_data[3]`` to ``u_core.u_cell_rx.acc_data[3]``. The
board's 0 ns input hold at the pins needs about the whole interface tree's
insertion of delay on those paths at the fast corner, which costs about 2.5
times as much at the slow corner, so hold margin on them is paid for in setup
margin. The flow keeps the 0.05 ns hold repair; e26's +0.509 / +0.043 ns is the
best pair found, against release 1.0's +0.33 / +0.05 ns.

The hold round, tried on e26's result (trial t90)
-------------------------------------------------

97e404a adds a fourth ECO round that mends hold alone (specification, "Routed
ECO"). It was tried with ``flow/route_eco.tcl`` as round ``hold`` (7 threads,
cores of their own) on a copy of e26's ``5_route.odb`` and the extraction of
e26's sign-off check above, in the same environment as ``make eco``:

=====================================  ======================  ======================
Figure                                 e26 (before the round)  t90 h3 (after)
=====================================  ======================  ======================
Endpoints short of 0.06 ns, fast       15                      .
Delay cells (sg13g2_dlygate4sd1_1)     .                       11
Nets rerouted                          .                       22
Sign-off setup, slow                   +0.509 ns               +0.509 ns
Sign-off hold, fast                    +0.0433 ns              +0.0609 ns
Round time (script only)               .                       about 7 min
=====================================  ======================  ======================

The round read worst setup +0.509 ns and worst hold +0.043 ns before any change,
the same as sign-off's slack group on e26. Its 11 cells sit at
``u_core.u_cell_rx.acc_data[3]`` and two other if_clk frame port registers' D
pins, four scan data inputs of the frame FIFO's row 7 and one of
``u_core.u_ingress.rec_length[4]``, and three input pins of the policer's bucket
SRAM. The detailed route left 0 violations and 0 antenna nets.
``signoff run ... -D stage=5_route --only parasitics,clocks,slack,antenna,electrical,corners -j 8``
on the result: the six groups pass, setup +0.50894 ns, hold +0.060858 ns. An
earlier try of the same round at the rounds' own 0.05 ns margin (t90 h2: 1 cell)
gave hold +0.050408 ns, set by the bucket SRAM's data input, which is why the
round's margin is 10 ps higher.

A round 1 of the same script run on the same copy (t90 r1) shows why the repair
rounds miss: ``repair_timing -hold`` reported the +0.043 ns endpoint at
iteration 0 and +0.050 ns (the bucket SRAM) as final, with 0 cells resized and 0
buffers added, so it read the first endpoint's nets on estimates once it had
looked at them. Not yet in a whole run.

Release 1.1's first clean run (run26)
-------------------------------------

run26 is ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone of
97e404a with ``env -i`` (``runs/signoff_run26.rst``). Its power group, at the
typical corner on the locked workload, gives the chip 36.294 mW and sign-off's
``clock_power_mw`` 11.04 mW, so both bounds of release 1.1 are met (at most
40.0 mW, goals group passed; at most 12 mW for the clock trees). The same levels
as above, from ``make clock-power`` on each run:

=========================================  =============  =============  =============
Level                                      run22 (mW)     run24 (mW)     run26 (mW)
=========================================  =============  =============  =============
core_clk trunk and region taps             0.294          0.272          0.275
core_clk branch buffers                    7.743          3.754          3.922
core_clk leaf drivers                      13.131         5.864          5.938
core_clk SRAM leaves                       0.100          0.025          0.025
core_clk gates, gated subtrees             0.038          0.033          0.033
core_clk balance delay cells               0.067          0.052          0.044
core_clk clock ECO twins and repeaters     0.217          0.041          0.041
core_clk dummy loads                       0.999          none           none
core_clk idle buffers                      0.038          none           none
core_clk clock network                     22.632         10.045         10.283
if_clk clock network                       1.672          0.771          0.766
both clock networks                        24.304         10.816         11.049
flops and SRAMs                            22.797         22.445         22.448
other cells                                2.797          2.797          2.797
chip                                       49.899         36.059         36.294
=========================================  =============  =============  =============

run26's branch buffers draw 0.17 mW more than run24's: the routed clock sizing
(813f51e) took 36 clock buffers up, 25 of them to ``buf_16`` (43 branch
``buf_16`` on core_clk against 23 on run24).

``make clock-power BUILD=... CLOCK_POWER_RUN=run26`` wrote the table below
(generated, not edited). Its check line found the levels and the other cells
to add up to the table's total within 0.0000 mW.

Clock network power of run26 at the typical corner on the testbench's sustained workload, from the instance table of sign-off's power check.

========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
Clock     Level                           Cells  Cell masters                                                                                                                                                                                Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
core_clk  clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.004           0.001         0.000       0.005
core_clk  trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.040           0.082         0.000       0.121
core_clk  region taps                         5  sg13g2_buf_16 (5)                                                                                                                                                                                   0.065           0.089         0.000       0.154
core_clk  branch buffers                    282  sg13g2_buf_8 (113), sg13g2_buf_4 (106), sg13g2_buf_16 (43), sg13g2_buf_2 (20)                                                                                                                       1.675           2.247         0.000       3.922
core_clk  leaf drivers                      719  sg13g2_buf_2 (402), sg13g2_buf_4 (237), sg13g2_buf_8 (71), sg13g2_buf_16 (9)                                                                                                                        2.074           3.863         0.000       5.938
core_clk  SRAM leaves                         7  sg13g2_buf_2 (7)                                                                                                                                                                                    0.012           0.013         0.000       0.025
core_clk  clock gates and muxes              20  sg13g2_slgcp_1 (19), sg13g2_mux2_2 (1)                                                                                                                                                              0.027           0.002         0.000       0.030
core_clk  under clock gates                 339  sg13g2_buf_2 (264), sg13g2_buf_16 (28), sg13g2_buf_4 (27), sg13g2_buf_8 (20)                                                                                                                        0.001           0.002         0.000       0.003
core_clk  balance delay cells                12  sg13g2_buf_2 (5), sg13g2_buf_4 (5), sg13g2_dlygate4sd1_1 (2)                                                                                                                                        0.029           0.016         0.000       0.044
core_clk  clock ECO twins and repeaters       3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.040           0.002         0.000       0.041
core_clk  antenna diodes                     10  sg13g2_antennanp (10)                                                                                                                                                                               0.000           0.000         0.000       0.000
core_clk  clock network                    1401  .                                                                                                                                                                                                   3.966           6.316         0.001      10.283
core_clk  flops                            6614  sg13g2_sdfrbpq_1 (6542), sg13g2_sdfrbpq_2 (72)                                                                                                                                                     18.726           0.029         0.004      18.760
core_clk  macros                             11  RM_IHPSG13_1P_2048x64_c2_bm_bist (4), RM_IHPSG13_1P_512x64_c2_bm_bist (3), RM_IHPSG13_1P_256x32_c2_bm_bist (2), RM_IHPSG13_1P_1024x16_c2_bm_bist (1), RM_IHPSG13_2P_1024x32_c2_bm_bist (1)          2.386           0.003         0.009       2.397
if_clk    clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.002           0.003         0.000       0.005
if_clk    trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.023           0.050         0.000       0.072
if_clk    region taps                         3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.022           0.024         0.000       0.046
if_clk    branch buffers                     27  sg13g2_buf_8 (9), sg13g2_buf_4 (8), sg13g2_buf_16 (6), sg13g2_buf_2 (4)                                                                                                                             0.097           0.111         0.000       0.207
if_clk    leaf drivers                       94  sg13g2_buf_2 (77), sg13g2_buf_4 (13), sg13g2_buf_8 (3), sg13g2_buf_16 (1)                                                                                                                           0.121           0.248         0.000       0.369
if_clk    clock gates and muxes              16  sg13g2_slgcp_1 (16)                                                                                                                                                                                 0.012           0.000         0.000       0.012
if_clk    under clock gates                 288  sg13g2_buf_2 (161), sg13g2_buf_4 (84), sg13g2_buf_8 (23), sg13g2_buf_16 (20)                                                                                                                        0.001           0.002         0.000       0.003
if_clk    balance delay cells                23  sg13g2_buf_4 (21), sg13g2_buf_2 (2)                                                                                                                                                                 0.040           0.011         0.000       0.051
if_clk    antenna diodes                      5  sg13g2_antennanp (5)                                                                                                                                                                                0.000           0.000         0.000       0.000
if_clk    clock network                     460  .                                                                                                                                                                                                   0.318           0.448         0.000       0.766
if_clk    flops                            1702  sg13g2_sdfrbpq_1 (1697), sg13g2_sdfrbpq_2 (5)                                                                                                                                                       1.282           0.007         0.001       1.291
both      clock network                    1861  .                                                                                                                                                                                                   4.284           6.764         0.001      11.049
both      clock sinks                      8327  .                                                                                                                                                                                                  22.394           0.039         0.014      22.448
chip      other cells                    269794  .                                                                                                                                                                                                   0.448           2.344         0.006       2.797
chip      table total                    279982  .                                                                                                                                                                                                  27.126           9.147         0.021      36.294
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========

Release 1.1's second clean run (run27)
--------------------------------------

run27, a second fresh clone of 97e404a (``runs/signoff_run27.rst``), reached the
same final database as run26, and its power group wrote an instance table
(``power/instances.tsv``) whose md5 equals run26's (1e1f2cf5), so every level
above holds for it unchanged; its ``power_mw`` is 36.294 mW, the figure its
record check compared with run26's.
