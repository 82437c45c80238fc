Sign-off of run26 (release 1.1, first run)
==========================================

run26 is ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone
at 97e404a, with ``env -i`` (an empty environment and an empty HOME), nothing
pulled, and the locked limits beside the clone, on cores 0 to 6. 97e404a is
release 1.1's flow: the clock trees sized for their load, the clock tree sized
again on the routed chip, the antenna split, and the ECO's hold round. It took
4 hours 14 minutes: 57 minutes from synthesis to the routed chip (17:34 to
18:31), 83 for the ECO, 34 for the finishing steps and the GDS, 70 for the
sign-off command (20:28 to 21:38) and 10 for the own checks. run27's flow ran
beside it from 19:01 on cores 7 to 13.

Verdict
-------

::

    SIGNOFF OPEN southerly_iwf (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the rows of the pending list: the mutation score (25 of
30, control 15 of 20, the same survivors as run18, run21 and run22) and the
routing tool row (the same 68 signal ports on the bond pads, tried again with
signoff 1.6d). Every other group passed, the clocks and antenna groups among
them, which run24 failed. ``record`` wrote 14 figures to ``runs/signoff.csv``::

    figures: bench_frame_interval_cycles=185.51 synth_cells=52376 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.5845e+05 wire_length_um=5.111e+06 power_mw=36.294 period_ns=11.428 setup_slack_ns=0.49706 hold_slack_ns=0.06071 timed_endpoints=86914 exceptions=18 excepted_endpoints=19924 max_delays_ns=11.428

Stage fingerprints (``build/fingerprints.txt``)::

    1_2_yosys.v 02e8e2e1cae6fefb1541916278b28be8
    2_floorplan 7aed924324aa167ba16dfc6d6cfcaf53
    3_3_place_gp dbc6eb5ddaf0dcda9610a177dddbd1e6
    3_4_place_resized 3c93b5e7c4b864be9bc71fd321754a83
    3_place 7e3b1a4e95a49862a776a591bc0407d7
    4_cts 8ac20195cf225609d5ce02c577734c69
    5_1_grt c412f11647bd47ae1d46d18881ae8aa6
    5_2_route e2abb79d8d0f8631bd57a2770f381229
    5_route 8993bc53ec51b059ad9cdde15716f37e
    6_final 8993bc53ec51b059ad9cdde15716f37e

The routed database before the ECO (``5_3_fillcell.odb``) written as DEF equals
run24's, so trial e26 started from what this run reached.

The ECO, step by step
---------------------

Each figure before repair is sign-off's own extraction of the routed chip, with
the flow SDC (worst of the slow and fast corners), from ``route_eco.log``:

===============  =========  ================  ================  =================================================
Step             Time       Setup before      Hold before       What it did
===============  =========  ================  ================  =================================================
Clock ECO        12 min     .                 .                 9 leaf drivers sized up, 3 twins, 135 leaf
                                                                drivers moved (92 more than 150 um from their
                                                                sinks); antenna loop stopped after 1 round
Clock balance    15 min     .                 .                 36 clock buffers sized up (24 still over their
                                                                aim), 9 delay cells; core_clk 2.273 to 3.007 ns
                                                                before, 2.553 to 3.039 ns after (slow)
Round 1          21 min     +0.038 ns         -0.470 ns         antenna split on u_core.sweep_index[6], 91 macro
                                                                pins buffered, 1 detour (2 repeaters), 228 cells
                                                                on 453 nets
Round 2          14 min     +0.497 ns         -0.125 ns         14 cells on 26 nets
Round 3          9 min      +0.497 ns         -0.029 ns         2 cells on 4 nets
Hold round       12 min     +0.497 ns         +0.047 ns         15 endpoints short of 0.060 ns, 11 delay cells
                                                                on 22 nets, 0 left
===============  =========  ================  ================  =================================================

The times include each step's parasitics check. Trial e26 (813f51e, the
antenna check after the macro pins' buffers) read +0.509 / -0.028 ns before
round 3 and ended at +0.509 / +0.043 ns; run26's check runs before those
buffers (ca3b6b3), so its rounds differ slightly.

Timing and clocks
-----------------

- Setup: +0.497 ns at the slow corner in func and mbist; +2.918 ns in shift;
  +3.943 ns (typical) and +5.677 ns (fast) in func. Release 1.0.1 (run22):
  +0.181 ns; release 1.0 (run21): +0.423 ns.
- Hold: +0.0607 ns at the fast corner in func and shift, +0.0610 ns in mbist;
  +0.108 ns typical and +0.164 ns slow. run22: +0.050 ns.
- Clocks: 15 of 15 items pass; worst clock pin 110.0 ps at the typical corner
  (``u_core.u_reassembler.ras_free_head[8]``), against 150 ps (run24: 181 ps);
  sign-off's clock skew 0.488 ns and port register skew 0.278 ns (scan_clk,
  slow). ``scripts/check_clocks.tcl`` at the slow corner: core_clk 2.533 to
  2.972 ns (skew 0.439 ns), if_clk 2.561 to 3.073 ns (0.512 ns), scan_clk in
  shift 2.561 to 3.073 ns (0.512 ns, run24 0.627 ns), against 3.5 and 0.6 ns;
  all 15 corner and mode cases pass.
- Electrical: 28 of 28 items; antenna: clean.

Power and layout
----------------

- Power 36.294 mW on the bench's workload at the typical corner, clock network
  11.04 mW (sign-off's ``clock_power_mw``; 11.049 mW by ``make clock-power``);
  goal ``power_mw`` at most 40 met. run22: 49.899 and 24.294 mW.
- Static IR drop 0.301% (3.61 mV) for VDD and 0.252% for VSS.
- 55,085 placed cells, 5.11 m of wire, 53.0% utilization.
- DRC: 3 of 3 items, 591 KLayout rules and density. LVS: 26 of 26 items,
  279,982 instances, 54,715 nets and 72 ports compared.

Own checks
----------

All ran inside ``make signoff`` and passed (``make`` exit 0):

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
clock insertion and skew                   15 of 15 corner and mode cases (above)
current density at 1.25 x power            worst 23.3%, a Metal1 rail of VDD
power integrity from the pads (1.25 x)     VDD 0.38%, VSS 0.31% (``power_integrity_run26.rst``)
floorplan                                  53.0% utilization, TopMetal2 0 of 530 pairs closer
                                           than 5 um, no signal wire above Metal5; 8 chains
                                           traced pad to pad, 8,316 of 8,316 scan flops
scan shift on the final netlist            8 chains passed
memory BIST on the final netlist           19 checks, all 11 SRAMs pass, 102,205 core cycles
four-state run                             0 errors in 9,030 samples, RTL and final netlist
=========================================  ==================================================

Views, pinout, pin timing and clock power
-----------------------------------------

After the run, in the same clone: ``make views`` (with ``views-check``) passed.
The GDS has one top cell, 3400 x 3400 um, 24 seal ring shapes and 2,470,003
fill shapes on 9 layers; the abstract's 72 pins equal the netlist's ports; each
SPEF leaves no driver partly annotated (68 port nets without parasitics, none
on routed wire). The slow, typical and fast models give the latest
clock-to-out into 8 pF as 8.587, 5.294 and 3.580 ns (``frame_out_data[1]``).
``make pinout PINOUT_RUN=run26`` wrote ``doc/pinout.rst``, ``make pin-timing
PIN_TIMING_RUN=run26`` the pin timing table of the integration notes, ``make
clock-power CLOCK_POWER_RUN=run26`` the table in
``runs/clock_power_release11.rst``, and ``make layout-image`` the picture in
the README.
