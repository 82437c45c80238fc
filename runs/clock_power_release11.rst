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
