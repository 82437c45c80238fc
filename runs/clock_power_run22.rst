Clock network power on run22, and first tree-stage trials
==========================================================

Half of the chip's power on the sustained workload is its clock network. This
record gives the power of each clock tree by level on the release database,
summed by ``make clock-power`` from sign-off's own instance power table
(typical corner, the workload's activity), and five trials of smaller tree
buffers at the tree stage.

By clock and level
------------------

``make clock-power BUILD=... CLOCK_POWER_RUN=run22`` wrote the table below
(generated, not edited). The chip totals 49.899 mW, of which the clock network
draws 24.304 mW (48.7%) and its sinks, the flops and SRAMs, 22.797 mW. The check
line of the script found the levels and the other cells to add up to the
table's total within 0.0001 mW.

========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
Clock     Level                           Cells  Cell masters                                                                                                                                                                                Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========
core_clk  clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.004           0.001         0.000       0.005
core_clk  trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.040           0.083         0.000       0.122
core_clk  region taps                         5  sg13g2_buf_16 (5)                                                                                                                                                                                   0.066           0.106         0.000       0.172
core_clk  branch buffers                    292  sg13g2_buf_16 (292)                                                                                                                                                                                 3.778           3.964         0.000       7.743
core_clk  leaf drivers                      710  sg13g2_buf_16 (710)                                                                                                                                                                                 9.029           4.101         0.001      13.131
core_clk  SRAM leaves                         7  sg13g2_buf_16 (7)                                                                                                                                                                                   0.088           0.013         0.000       0.100
core_clk  clock gates and muxes              20  sg13g2_slgcp_1 (19), sg13g2_mux2_2 (1)                                                                                                                                                              0.027           0.002         0.000       0.030
core_clk  under clock gates                 339  sg13g2_buf_16 (339)                                                                                                                                                                                 0.005           0.002         0.001       0.008
core_clk  balance delay cells                17  sg13g2_buf_4 (11), sg13g2_buf_2 (5), sg13g2_dlygate4sd1_1 (1)                                                                                                                                       0.045           0.021         0.000       0.067
core_clk  clock ECO twins and repeaters      13  sg13g2_buf_16 (13)                                                                                                                                                                                  0.171           0.046         0.000       0.217
core_clk  dummy loads                       396  sg13g2_inv_1 (242), sg13g2_buf_16 (68), sg13g2_inv_4 (45), sg13g2_inv_2 (20), sg13g2_buf_8 (13), sg13g2_buf_1 (5), sg13g2_inv_8 (3)                                                                 0.999           0.000         0.000       0.999
core_clk  idle buffers                        3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.038           0.000         0.000       0.038
core_clk  antenna diodes                      2  sg13g2_antennanp (2)                                                                                                                                                                                0.000           0.000         0.000       0.000
core_clk  clock network                    1808  .                                                                                                                                                                                                  14.289           8.341         0.002      22.632
core_clk  flops                            6614  sg13g2_sdfrbpq_1 (6542), sg13g2_sdfrbpq_2 (72)                                                                                                                                                     19.052           0.029         0.004      19.086
core_clk  macros                             11  RM_IHPSG13_1P_2048x64_c2_bm_bist (4), RM_IHPSG13_1P_512x64_c2_bm_bist (3), RM_IHPSG13_1P_256x32_c2_bm_bist (2), RM_IHPSG13_1P_1024x16_c2_bm_bist (1), RM_IHPSG13_2P_1024x32_c2_bm_bist (1)          2.386           0.002         0.009       2.397
if_clk    clock pad                           1  sg13g2_IOPadIn (1)                                                                                                                                                                                  0.002           0.003         0.000       0.005
if_clk    trunk                               3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.023           0.043         0.000       0.065
if_clk    region taps                         3  sg13g2_buf_16 (3)                                                                                                                                                                                   0.022           0.031         0.000       0.053
if_clk    branch buffers                     26  sg13g2_buf_16 (26)                                                                                                                                                                                  0.192           0.208         0.000       0.400
if_clk    leaf drivers                       94  sg13g2_buf_16 (94)                                                                                                                                                                                  0.680           0.288         0.000       0.967
if_clk    clock gates and muxes              16  sg13g2_slgcp_1 (16)                                                                                                                                                                                 0.012           0.000         0.000       0.012
if_clk    under clock gates                 288  sg13g2_buf_16 (288)                                                                                                                                                                                 0.005           0.003         0.000       0.008
if_clk    balance delay cells                23  sg13g2_buf_4 (20), sg13g2_buf_2 (2), sg13g2_dlygate4sd1_1 (1)                                                                                                                                       0.039           0.013         0.000       0.052
if_clk    dummy loads                       227  sg13g2_inv_1 (201), sg13g2_buf_16 (8), sg13g2_inv_2 (7), sg13g2_inv_4 (6), sg13g2_buf_8 (4), sg13g2_inv_8 (1)                                                                                       0.080           0.000         0.000       0.080
if_clk    idle buffers                        4  sg13g2_buf_16 (4)                                                                                                                                                                                   0.029           0.000         0.000       0.029
if_clk    antenna diodes                      1  sg13g2_antennanp (1)                                                                                                                                                                                0.000           0.000         0.000       0.000
if_clk    clock network                     686  .                                                                                                                                                                                                   1.084           0.588         0.001       1.672
if_clk    flops                            1702  sg13g2_sdfrbpq_1 (1697), sg13g2_sdfrbpq_2 (5)                                                                                                                                                       1.306           0.007         0.001       1.314
both      clock network                    2494  .                                                                                                                                                                                                  15.373           8.929         0.003      24.304
both      clock sinks                      8327  .                                                                                                                                                                                                  22.744           0.039         0.014      22.797
chip      other cells                    264817  .                                                                                                                                                                                                   0.449           2.343         0.006       2.797
chip      table total                    275638  .                                                                                                                                                                                                  38.565          11.311         0.023      49.899
========  =============================  ======  ==========================================================================================================================================================================================  =============  ==============  ============  ==========

The core tree's ungated branch buffers and leaf drivers, 1,002 buf_16 cells,
take 20.9 mW of the 24.3. A leaf of at most 8 flops loads its driver with about
25 fF of clock pins and a short wire, and each buf_16 input adds 17 fF to the
level above, so most of that is the internal power of drivers far larger than
their loads. The gated subtrees (627 cells) draw 0.016 mW, since the FIFO row
clocks toggle rarely on this workload. The 623 dummy loads take 1.08 mW, nearly
all of it in the 76 buf_16 and 17 buf_8 among them, whose outputs are left open.
Seven buf_16 drive no load at all and still toggle (0.067 mW). They are the old
leaf drivers of clock gates that the tree stage's balance step moved up their
tree (its FLW-0986 lines name their nets), after the step that removes idle
macro tree buffers has run.

Tree-stage trials
-----------------

Each trial reran only the clock tree stage from run22's placed database, with
the tree builder's options in ``CTS_ARGS`` changed and every script as in
60e0970. A scratch probe read the result with placement estimates (the flow's
layer RC), took the Clock group of ``report_power`` at the typical corner, the
slew at every register and SRAM clock pin at the typical corner, and the sink
arrivals at the slow corner. Its power is the tree builder's cells only, before
the routed ECO, and its activity is the timer's default, so it compares trials
with each other and not with sign-off.

=====  ===========================================  ================================  ===========  ===================  ====================  ============
Trial  Tree builder's buffers                       Tree cells                        Clock power  Clock pin slew, typ  Insertion, slow core  Hold buffers
=====  ===========================================  ================================  ===========  ===================  ====================  ============
base   buf_16 only (60e0970)                        1,777 buf_16, 31 buf_4            23.8 mW      179 ps, 2 over       2.388 to 2.926 ns     1
A      list 2/4/8/16, root buf_16, leaves buf_4     993 buf_16, 812 buf_4             16.4 mW      199 ps, 129 over     2.343 to 2.870 ns     679
B      as A, tree buffer buf_8                      805 buf_16, 188 buf_8, 816 buf_4  15.3 mW      199 ps, 131 over     2.420 to 3.014 ns     561
C      list 4/8, root and tree buf_8, leaves buf_4  21 buf_16, 972 buf_8, 815 buf_4   13.3 mW      188 ps, 128 over     2.317 to 3.185 ns     577
D      list 4/8, root and tree buf_8, leaves buf_8  21 buf_16, 1,756 buf_8            15.8 mW      196 ps, 5 over       2.331 to 3.144 ns     345
E      as A, leaves buf_8                           992 buf_16, 785 buf_8             18.9 mW      152 ps, 1 over       2.349 to 2.774 ns     407
=====  ===========================================  ================================  ===========  ===================  ====================  ============

The slew column gives the worst pin and the pins over 150 ps. The hold buffers are those that repair inserted after the tree (RSZ-0032). What
the trials show:

- The leaves carry most of the saving. buf_4 leaves took the internal power of
  the tree from 14.1 to 7.8 mW, while the switching power stayed near 8.5 mW,
  since the flop clock pins and the wires do not change.
- buf_4 leaves break the 150 ps clock pin limit on about 130 pins at the tree
  stage. The worst is an SRAM clock pin that the SRAM leaf step hangs on a
  register leaf (``u_core.u_bufmgr.u_link.u_macro/B_CLK``, 199 ps), but most are
  flop clock pins spread over the units (47 of trial A's 129 in the
  reassembler), so the leaves need a size chosen for their own load and wire,
  and the SRAM leaf step a driver sized for the macro's pins.
- buf_8 branches (C, D) open the skew at the slow corner to 0.81 to 0.87 ns,
  against the 0.45 ns aim, with the segmenter's output registers latest in both.
  The branch levels need sizing by wire length, not one size.
- buf_8 leaves under buf_16 branches (E) keep the slew and the skew (0.43 ns)
  and save 4.9 mW, a fifth of the way to the 12 mW that the clock trees are
  allowed.
- Smaller leaves ask for several hundred hold buffers after the tree, where the
  buf_16 tree asked for one.

No trial is taken into the flow. None of them was routed, and the clock ECO,
the twins of the fanout step and the clock balance still use buf_16 and the
current delay cells.
