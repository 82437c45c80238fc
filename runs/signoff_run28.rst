Run28: the mended RTL taken to GDS
==================================

run28 is the first layout of the RTL that mends release 1.1's defects in
resets, cell ports, SPI, policer refresh and register crossings (809f87e). It
ran in a fresh clone of 809f87e with ``env -i`` (an empty environment and
HOME), nothing pulled, and the locked limits beside the clone. The flow is
release 1.1's, unchanged. ``make gds NUM_CORES=10`` on cores 0 to 9 took 4
hours 5 minutes (21:38 to 01:43): synthesis to the routed and repaired chip by
00:40, then the GDS, seal ring and fill. The clone then took the commits up to
2a22c98, which change no flow input (documents, unit benches, the model, the
close run's expected cells and the pending list), before its sign-off step.

The sign-off step ran the recipe of ``make signoff`` by hand: the stage
fingerprints, ``signoff run signoff/southerly_iwf.toml -D build=... --out
build/signoff/southerly_iwf -j 9 --record``, and the project's own checks.
A second ``make`` call would have merged the GDS again (OpenROAD-flow-scripts'
finish stage rewrites ``6_final.gds`` on every call) and so repeated the half
hour of seal and fill on an unchanged database.

Synthesis and placement
-----------------------

Synthesis gave 53,152 cells (4.93 mm2 with the SRAMs), 776 more than 1.1's
52,376 (the cells of each unit were not compared). Utilization on the final database is 53.3% of the 7,202,460 um2 core,
within 3 points of the planned 52% (1.1: 53.0%). After the clock tree the
flow's own timing read +0.318 ns setup and +0.080 ns hold.

Routed ECO
----------

The ECO's rounds each start from sign-off's extraction of the round before:

==========  ================  ================  ==========================================
Round       Setup before      Hold before       What it did
==========  ================  ================  ==========================================
1           +0.622 ns         -0.238 ns         210 cells on 419 nets (6 drivers sized up,
                                                8 nets buffered, hold repair)
2           +0.655 ns         -0.008 ns         10 cells on 20 nets
3           +0.655 ns         +0.027 ns         1 cell on 2 nets
Hold round  +0.655 ns         +0.024 ns         37 endpoints short of 0.060 ns, 19 delay
                                                cells
==========  ================  ================  ==========================================

The final parasitics check of the flow passed. The 26 slew and capacitance
items left in each electrical pass are the board-facing pad pins that sign-off
leaves out.

Stage fingerprints
------------------

``build/fingerprints.txt`` (DEF md5 without header lines)::

    1_2_yosys.v        9dc4a8c992247ad46a19b54d74dbf4ed
    2_floorplan        08b5bf602d354c6eb15032e26c59bdd4
    3_place            cbeb9a45b8d3f20fe32264b05141928f
    4_cts              12f79f80c21a7f51087c5394652c7b1c
    5_route            f4415f1d5736cf79c605e6f4f676fd45
    6_final            f4415f1d5736cf79c605e6f4f676fd45

Own checks on the final database and netlist
--------------------------------------------

``make check-floorplan CHECK_ODB=.../6_final.odb`` passed: utilization 53.3%,
every macro placed and firm, no signal wire above Metal5, and 8 scan chains of
891 to 1,104 flops. The scan shift, memory BIST and four-state simulations of
the final netlist ran beside the sign-off command and passed: 8 chains shifted,
all 11 SRAMs pass BIST through SPI (102,205 core cycles from the CTRL write to
ready), and 0 errors in 9,030 samples on the RTL and the netlist.

``make check-clocks`` after the sign-off passed at every corner and mode. At
the slow corner core_clk reaches its 6,643 sinks in 2.434 to 2.933 ns (skew
0.499 ns), if_clk 2.491 to 2.914 ns (0.423 ns) and scan_clk in shift 2.491 to
3.016 ns (0.525 ns), against 3.5 and 0.6 ns. ``make check-current-density``
passed, with the worst piece at 18.7% of its limit at 1.25 times the
workload's power (a VDD Metal1 rail; release 1.1: 23.3%). ``make pi-report`` passed:
fed only at the supply pads, the drop is 0.36% on VDD and 0.33% on VSS at 1.25
times the workload's power (limit 2.0%), and 0.29% and 0.26% at the workload's
(limit 1.6%); release 1.1 gave 0.38% and 0.31% at 1.25 times.

Sign-off
--------

The sign-off command ran from 01:47 to 03:31 with the configuration of
2a22c98 and ended::

    SIGNOFF FAIL southerly_iwf (not signed off): 27 passed; failed: crossings; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_interval_cycles=185.51 synth_cells=53121 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.7596e+05 wire_length_um=5.033e+06 power_mw=36.78 period_ns=11.428 setup_slack_ns=0.65462 hold_slack_ns=0.060629 timed_endpoints=87702 exceptions=18 excepted_endpoints=20118 max_delays_ns=11.428

The crossings group failed three of its twelve items::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core.u_fifo_cell_in.rd_bin[3] (core_clk) to u_core.u_fifo_cell_in.g_sync[3].u_rd_to_wr.stage1 (if_clk), ...
    fail unlisted/mbist: 4 crossings with no [[crossing]] entry: ...
    fail reset/rst_n: u_core.u_reset.u_if_chip_sync.q: matches no crossing that an earlier entry has not taken

Synthesis of the mended RTL merged each FIFO's top binary read-count bit with
the equal top bit of its Gray code, as it already did for the write count, so
that register carries the Gray pointer crossing under its binary name. The
interface-domain reset synchronizer added with the mends feeds only its own
domain and is no crossing. b6eaaf3 adds ``u_core.u_fifo_*.rd_bin[3]`` to the
Gray pointer entry and takes the synchronizer out of the reset entry; ``signoff
run --only crossings`` with it on run28's build passed 12 of 12. A whole
sign-off with b6eaaf3 was not run.

The routing group stays open on its pending tool row, with the same 68 signal
ports whose terminals sit on the bond pads. Every other group passed:

============================  =======================  =======================
Figure                        run28 (mended RTL)       run26 (release 1.1)
============================  =======================  =======================
Setup, func slow              +0.655 ns                +0.497 ns
Hold, fast                    +0.061 ns                +0.061 ns
Power on the workload         36.78 mW                 36.29 mW
Clock network                 11.25 mW                 11.04 mW
IR drop, VDD                  0.288%                   0.301%
Worst clock pin slew          107.3 ps                 110.0 ps
Clock skew (sign-off)         0.498 ns                 0.488 ns
Placed cells                  56,217                   55,085
Utilization                   53.3%                    53.0%
Mutants caught                26/30, control 15/20     25/30, control 15/20
Line and branch coverage      97.3%, 95.1%             97.5%, 95.3%
============================  =======================  =======================

DRC found 0 markers and LVS passed 26 of 26 items on the sealed and filled GDS.
The mutation draw and its survivors equal those of the function-check run at
45938e3, so the pending row of the mutation score is removed (2cccba1).

``make pinout PINOUT_RUN=run28``, ``make pin-timing PIN_TIMING_RUN=run28`` and
``make clock-power CLOCK_POWER_RUN=run28`` ran on the final database and the
sign-off's outputs. The pin timing: frame inputs +0.78 ns setup and +0.07 ns
hold, cell inputs +0.75 and +0.06 ns, frame outputs +3.10 and +0.48 ns, cell
outputs +2.19 and +0.13 ns. The hand-off views were not rebuilt from run28.
