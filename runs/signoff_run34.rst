Run34: antenna diodes at the SRAMs, from a clean checkout to sign-off
=====================================================================

run34 is the flow of aa43d76, which gives every SRAM input and every gate that an
SRAM drives an antenna diode of its own (specification, Routed ECO, "SRAM antenna
diodes"), from a fresh clone to the sealed and filled GDS, followed by the recipe
of ``make signoff`` by hand. The clone first took ``make cts NUM_CORES=10`` at
692b1ec with ``env -i`` (an empty environment and HOME), since no file that
synthesis, floorplan, placement or the tree reads differs between the two
commits. It was then checked out at aa43d76, ``make -n`` of each ORFS stage found
synthesis to the tree up to date, and ``make gds NUM_CORES=10`` with ``env -i``
ran global routing to the fill. Before sign-off the clone was checked out at
6ce4c1d, which adds the test command's steps and leaves the flow's insertion as
it was (only the check's per-pin warnings can be left out). CI's ci29 ran beside
the flow on five other cores for its first 17 minutes, and the antenna checks
below beside it later.

Flow
----

Synthesis to the tree took 22:11 to 22:27, global routing with the diode step
to 22:36, the global-route repair to 22:42 (worst setup +0.113 ns on the global
route, no negative slack), the detailed route to 23:15 (0 violations, 0 antenna
nets in OpenROAD's check), the routed ECO to about 00:51, the scan clock balance
to 01:15, the finish stage and the GDS merge to 01:19, and the seal ring and fill
to 02:07 (48 minutes, with the antenna check on the unfilled GDS beside it).
Synthesis gave the same netlist as before (53,713 cells).

The diode step before global routing, on the tree's database::

    [INFO FLW-1033] Macro diodes: 2722 new pin diodes, 0 moved to their pin's new net, 592 new load diodes, on 2812 nets.
    [INFO FLW-1037] Macro diodes: u_core.u_bufmgr.g_bank\[0\].u_sram.g_2048x64.u_macro halo cut around 288 pin diodes in 2 rows, 141 blockages.
    ...
    [INFO FLW-1037] Macro diodes: u_core.u_tables.u_dx.g_1024x16.u_macro halo cut around 94 pin diodes in 2 rows, 46 blockages.
    max displacement           14.4 u
    [INFO FLW-1035] Macro diodes: 3314 pins checked, 0 without a diode beside them.

Every SRAM's pin diodes fit in the two rows next to its pin edge. On run34's
placement, where the same step was tried before the run, the pin diodes stood
3.9 um from their pins on average and 11.0 um at most
(``A_BIST_WEN`` of bank 2). In the routed ECO the hold rounds put delay cells in
front of SRAM pins, and each pin's diode followed its pin:

========================  ================  ===============  ===========
Step                      Pin diodes moved  New load diodes  Nets routed
========================  ================  ===============  ===========
clock ECO, clock balance  0                 0                0
repair round 1            98                22               217
repair round 2            2                 1                5
repair round 3            0                 0                0
hold round                6                 0                12
scan clock balance        0                 0                0
hold round after it       6                 0                9
========================  ================  ===============  ===========

Each step's check then found 3,314 of 3,314 pins with a diode beside them. The
final database holds 60,901 cells without filler (run32: 57,501): 2,722 pin
diodes, 615 load diodes and 821 diodes of ``repair_antennas``.

GDS antenna check
-----------------

``scripts/antenna_gds.py`` (``make check-antennas-gds``) ran four times on
run34's layouts:

- On a GDS merged from the detailed route's database before the ECO
  (``5_2_route.odb``, written as DEF and merged with the ORFS merge step in a
  scratch folder): 0 items, in 23 minutes.
- On the same GDS with the 604 pin diodes of the link RAM and bank 3 deleted
  (every ``sg13g2_antennanp`` instance in the rows of those two pin edges, by a
  KLayout script in the scratch folder): 154 items on 32 gate shapes, every one
  inside those two SRAMs, 16 gates in pairs of shapes. Report excerpt::

      154 report items on 32 gate shapes
        Ant.b_Metal3: 26 items
        Ant.b_Metal4: 32 items
        Ant.b_Metal5: 32 items
        Ant.b_TopMetal1: 32 items
        Ant.b_TopMetal2: 32 items
      gate at (1239.555, 574.530): 450 on Metal3 (first layer over 200), 866 at most; u_core.u_bufmgr.u_link.u_macro  nearest input A_ADDR[5], net net18412
      gate at (1266.075, 576.670): 535 on Metal4 (first layer over 200), 535 at most; u_core.u_bufmgr.u_link.u_macro  nearest input A_ADDR[6], net net18413
      gate at (2119.670, 1870.340): 508 on Metal3 (first layer over 200), 508 at most; u_core.u_bufmgr.g_bank\[3\].u_sram.g_2048x64.u_macro  nearest input A_BIST_ADDR[10], net net22460
      ...
      gate at (1252.305, 559.870): 370 on Metal3 (first layer over 200), 378 at most; u_core.u_bufmgr.u_link.u_macro  nearest input A_CLK, net clknet_leaf_126_clkbuf_tap_core_south_net_regs

  So the check sees the faults of this kind on the whole chip, and the pin
  diodes are what mends them. The pin named beside each gate is the nearest
  input by distance, not a traced connection.
- On the final unfilled GDS (``6_final.gds``), with the final database for
  names: 0 items, in 32 minutes.
- On the sealed and filled GDS (``southerly_iwf.gds``), the one that ``make
  check-antennas-gds`` reads, beside sign-off from 02:08 to 03:40: 0 items, PASS.

The self-test (``make antenna-gds-selftest``) passed in ci29: the bare
inverter and the 1,000 um input wire ending on the diode's Metal1 pass, and the
same wire with a diode that only Metal2 joins fails with 14 items (1,366 times
the gate area on Metal1 and every layer above). The kit's own deck passes that
last layout.

Sign-off
--------

``signoff run signoff/southerly_iwf.toml -D build=... --out
build/signoff/southerly_iwf -j 13 --record`` started at 02:08 in the clone at
6ce4c1d and was cut off in its DRC group by the end of that session, after 25
groups had passed, LVS (26 of 26) among them. It ran again from the start on
the same GDS, database and netlist (the same files, by date and size), in the
clone at 13de72a, with ``-j 14 --record``, an empty environment and a copy of
the locked limits beside the clone, from 04:49 to 06:36::

    SIGNOFF FAIL southerly_iwf (not signed off): 27 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  drc          3 of 6 items passed, 6675 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1600.00) in southerly_iwf
            fail rule/NW.b: 16 of '5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um' at (1276.80, 1586.78) in southerly_iwf, (2101.44, 522.46) in southerly_iwf, (1282.08, 1588.81) in southerly_iwf and 13 more
            fail rule/NW.b1: 203 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1834.08, 2690.20) in southerly_iwf, (2435.04, 2690.20) in southerly_iwf, (3006.24, 2690.20) in southerly_iwf and 200 more

So run34's layout is not clean, and the pin diodes caused two of the three
rules that fail:

- NW.b1: all 203 markers lie between the pin diodes in the first row above two
  SRAMs in MX, the connection map (512x64) and the frame-to-ATM descriptor RAM
  (256x32), and the SRAM's own NWell, which the connection map's edge cells
  draw 0.225 um outside its outline (read from the GDS). That row starts 2.15 um
  above the SRAM, and in MX a cell's NWell lies in its lower half and reaches
  0.39 um below it, so the two NWells stand 1.535 um apart, against 1.8 um.
- NW.b: the 16 markers lie between two pin diodes two sites (0.96 um) apart,
  a span that the blockage over the free spans of the diode rows kept free of
  filler cells. ``sg13g2_antennanp`` draws its NWell 0.24 um past each side of
  its outline, so the two NWells stand 0.48 um apart, against 0.62 um between
  the NWells of one net. (ca90d5f first took them for single free sites; run35
  showed otherwise.)
- M2Fil.h: the window from (400, 1200) to (1200, 2000) holds 24.905% of
  Metal2 and Metal2 fill, against 25% (611 um2 short). run32 passed this rule.

Every other group passed: LVS 26 of 26 (5,663 s), the antenna group, slack in
every mode and corner, the clocks, electrical limits, power and IR drop, the
mutants and the RTL comparison. The routing group stays open on its pending
tool row, with the same 68 signal ports whose terminals sit on the bond pads,
and the lock group compared the locked files and passed 3 of 3. The figures:

- Setup +0.232 ns (func, slow; mbist +0.628, shift +2.044); run32: +0.198 ns.
- Hold +0.014 ns at the fast corner in every mode, at the board input
  ``cell_in_data[1]`` (+0.117 typical, +0.218 slow); run32: +0.061 ns.
- Power 36.70 mW, of which 11.15 mW in the clock network and 2.46 mW in the
  pad cells; static drop 0.286% (3.43 mV).
- Clock skew 0.514 ns and clock pin slew 107.5 ps, as sign-off measures them.
- 60,710 placed cells, 53.7% utilization, 5,151,840 um of wire.

The run's record row is not committed, since its verdict is FAIL. run35
(``runs/signoff_run35.rst``) mends NW.b1 and M2Fil.h, and run36 applies the
mend of NW.b.

Own checks
----------

On run34's final database and netlist, from the clone's scripts at 6ce4c1d
except where named:

- ``make check-clocks`` passed all 15 rows, run while the first sign-off ran, from its
  finished extraction. At the slow corner ``core_clk`` reaches 6,643 sinks
  from 2.514 to 3.054 ns (skew 0.540 ns), ``if_clk`` 1,789 sinks from 2.697 to
  3.112 ns (0.415 ns), and ``scan_clk`` in shift 8,432 sinks from 2.576 to
  3.116 ns (0.540 ns; run32: 0.497 ns). The scan clock balance estimated
  0.577 ns after its three delay cells.
- ``make check-current-density`` passed at 20.3% (a VDD Metal1 rail at
  1907.45, 483.84 um; run32: 19.6%).
- ``make check-floorplan`` at 6ce4c1d failed 11 of its items, one for each
  SRAM halo, each on exactly that SRAM's own pin diodes (288, 316, 154, 284
  or 94, one per input). At 6738a22, where the check allows a macro's own
  input-pin diodes in its halo and nothing else, it passed with 0
  violations: 53.7% utilization, 8 chains traced with 8,408 of 8,408 scan
  flops, 0 of 530 TopMetal2 supply shapes closer than 5 um, no signal wire
  above Metal5. The same check failed bank 2's halo on a copy of the database
  with one pin diode taken off its net and a buffer moved into the halo.
- The scan shift simulation passed 8 of 8 chains, the memory BIST simulation
  11 of 11 SRAMs (102,205 core cycles from the CTRL write to ready, as on
  run32), and the four-state run 0 errors in 9,030 samples on the RTL and on
  the netlist.
- ``make pi-report`` passed, fed only at the supply pads: VDD 0.36% and VSS
  0.31% of drop at 1.25 times the workload's power (0.29% and 0.25% at the
  workload), as on run32. It and the current density check ran while
  sign-off ran, from its finished IR and power groups.

Hand-off products
-----------------

After the second sign-off had passed its parasitics, power and timing groups,
``make views``, ``make pin-timing PIN_TIMING_RUN=run34``, ``make clock-power
CLOCK_POWER_RUN=run34``, ``make shift-margins``, ``make iovdd-current`` and
``make pinout PINOUT_RUN=run34`` ran on run34's final database at 13de72a, from
05:10 to 05:14, and each passed. The pinout did not change but for the run's
name. ``make views-check`` read every view back; the three timing models give
the latest clock-to-out into 8 pF as 9.145, 5.696 and 3.882 ns
(``cell_out_soc``). Pin timing at the slow and fast corners::

    frame inputs   valid 10 ns after the edge  +0.93 ns (frame_in_val)       +0.06 ns (frame_in_data[3])
    cell inputs    valid 9 ns after the edge   +0.63 ns (cell_in_soc)        +0.01 ns (cell_in_data[1])
    frame outputs  from 2 ns to 12 ns          +2.90 ns (frame_out_data[1])  +0.61 ns (frame_out_sop)
    cell outputs   from 2 ns to 12 ns          +1.77 ns (cell_out_soc)       +0.23 ns (cell_in_clav)
