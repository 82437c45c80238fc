Run35: the SRAM pin diodes kept clear of the SRAMs' wells, and denser Metal2 fill
==================================================================================

run35 takes run34's layout (``runs/signoff_run34.rst``), whose sign-off failed
three DRC rules, through the two mends of ca90d5f and 7c3fcb9 and signs it off
again. It ran in run34's clone and build folder, with ``env -i`` (an empty
environment and HOME):

- ``make .../build/flow/diode_eco.log NUM_CORES=12`` at ca90d5f, which ran the
  new routed round alone on run34's repaired and balanced database
  (``5_route.odb``), from 06:43 to 06:57.
- ``make gds NUM_CORES=12``, whose ``make -n`` found every stage up to the
  round up to date, from 06:57 to 08:26: the finish stage and the GDS merge,
  then the seal ring, the kit's metal fill and the project's fill script at
  7c3fcb9 (the first fill trial of ca90d5f's script, on run34's GDS, left the
  kit's two Metal2 fill cells as extra top cells).
- The recipe of ``make signoff`` by hand at 7c3fcb9 in the same clone, with a
  copy of the locked limits beside it: ``signoff run ... -j 10 --record``, a
  second ``signoff run --only drc -j 4`` beside it for an earlier DRC answer,
  then the GDS antenna check, and the project's own checks.

Diode round
-----------

On run34's database::

    [INFO FLW-1033] Macro diodes: 0 new pin diodes, 0 moved to their pin's new net, 788 placed again out of rows too close for their well, 0 new load diodes, on 648 nets.
    [INFO FLW-1037] Macro diodes: u_core.u_bufmgr.g_bank\[2\].u_sram.g_2048x64.u_macro halo cut around 288 pin diodes in 2 rows, 139 blockages, 2 single sites left to filler cells.
    ...
    [INFO FLW-1037] Macro diodes: u_core.u_tables.u_cm.g_512x64.u_macro halo cut around 284 pin diodes in 2 rows, 143 blockages, 4 single sites left to filler cells.
    [INFO FLW-0978] ECO: clock net clkbuf_sram_u_core_u_tables_u_cm_g_512x64_u_macro_net rerouted for its SRAM pin diode.
    [INFO FLW-0981] ECO: 788 new, resized or moved cells on 648 nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-1035] Macro diodes: 3314 pins checked, 0 without a diode beside them.

The 788 diodes are those of the first row above the four SRAMs in MX whose
top edge lies 2.15 um below it, a row whose NWell half faces the SRAM: the
frame-to-ATM descriptor RAM (147), the bucket state (277), the connection map
(277) and the DLCI index (87). Their diodes now stand in the second and third
rows, and the first row is blocked whole. Run34's NW.b1 markers lay only above
the connection map and the descriptor RAM; the rule bars the row above the
bucket state and the DLCI index too. The other SRAMs' diode rows did not
change. Four SRAM clock nets were rerouted for their clock pins' diodes.
The round repairs no timing; its nominal extraction, for the log only, read
+0.838 ns of setup and met hold. Sign-off's parasitics check passed on the
result. On the database before the round the well check
(``macro_diodes_wells_check``, 350a688) counts 821 faults, and after it 0.

The fill script took 290,028 squares of the kit's Metal2 fill out and drew
144,261 tiles of 4.0 um and 280,048 of 1.2 um in their place. On the trial
fill of run34's GDS, the window from (400, 1200) to (1200, 2000) that held
24.905% of Metal2 in run34's sign-off then held 28.6% (a KLayout sum of
Metal2 and its fill over the window, not the kit's deck).

DRC
---

``signoff run signoff/southerly_iwf.toml -D build=... --only drc --out
build/signoff_drc -j 4`` ran beside the whole sign-off, from 08:27 to 09:38::

    FAIL  drc          3 of 4 items passed, 4229 s
            fail rule/NW.b: 25 of '5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um' at (1276.80, 1586.78) in southerly_iwf, (1282.08, 1820.75) in southerly_iwf, (733.44, 2700.13) in southerly_iwf and 22 more
    SIGNOFF FAIL southerly_iwf (not signed off): 0 passed; failed: drc; not run: ...

NW.b1 and M2Fil.h no longer fail: the pin diodes keep clear of the SRAMs'
wells, and the densest Metal2 window rule passes. NW.b failed again, with 25
markers where run34 had 16. They do not lie at single free sites, which the
round opened to the filler cells, but between two pin diodes two sites
(0.96 um) apart: ``sg13g2_antennanp`` draws its NWell 0.24 um past each side
of its outline (1.92 um of NWell on a 1.44 um cell, read from the GDS), so
those NWells stand 0.48 um apart, against 0.62 um. At a single free site the
two NWells overlap. run34's 16 markers had the same cause, and the diodes
placed again in the round made new gaps of two sites. af6696b leaves spans
of one or two sites between two diodes to the filler cells; run36 applies it.

Sign-off
--------

The whole sign-off ran from 08:27 to 10:07::

    SIGNOFF FAIL southerly_iwf (not signed off): 27 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_interval_cycles=185.51 synth_cells=53713 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=1.0058e+06 wire_length_um=5.1523e+06 power_mw=36.706 period_ns=11.428 setup_slack_ns=0.23219 hold_slack_ns=0.010929 timed_endpoints=87799 exceptions=18 excepted_endpoints=20220 max_delays_ns=11.428

Its DRC group failed NW.b with the same 25 markers as the DRC run beside it,
and passed the rest. LVS passed 26 of 26 (4,927 s), and slack passed in every
mode and corner: setup +0.232 ns (func, slow; mbist +0.628, shift +2.046),
hold +0.011 ns at the fast corner (shift and func; mbist +0.014), +0.054 ns
typical and +0.134 ns slow (run34: +0.014, +0.117 and +0.218 ns; the round
rerouted four SRAM clock nets). Power 36.71 mW, 11.16 mW of it in the clock
network; static drop 0.286%. The routing group stays open on its tool row,
with the same 68 ports. The record row is not committed, since the verdict is
FAIL.

Own checks, from the recipe at 7c3fcb9: ``make check-clocks`` passed 15 of 15
(``scan_clk`` in shift 2.576 to 3.117 ns at the slow corner, skew 0.541 ns;
``core_clk`` 0.540 ns, ``if_clk`` 0.415 ns), ``make check-current-density``
20.3%, ``make pi-report`` VDD 0.36% and VSS 0.31% at 1.25 times the workload's
power, the floorplan check with every halo holding only its SRAM's own pin
diodes and the chains traced from pad to pad, the scan shift simulation (8 of
8 chains), the memory BIST simulation (11 of 11 SRAMs, 102,205 core cycles)
and the four-state run (0 errors in 9,030 samples). ``make views`` (with its
check), ``make pin-timing``, ``make clock-power``, ``make shift-margins``,
``make iovdd-current`` and ``make pinout`` ran on run35 and gave run34's
figures; the GDS view has 2,421,827 fill shapes on 9 layers.

The GDS antenna check (``scripts/antenna_gds.py``) on run35's sealed and
filled GDS started at 09:38, after the DRC run, and had not ended when these
records were committed, so run35 has no figure for it.

run36: the spans of two sites
-----------------------------

run36 is a copy of run35's build folder in a fresh clone of af6696b. ``make
.../build/flow/diode_eco.log NUM_CORES=8`` with ``env -i`` ran the diode round
alone on run35's database, after the copy's ECO libraries and stage logs had
been touched (the fresh clone's script dates would otherwise have rerun the
whole routed ECO, which a first attempt began and was stopped before it wrote
anything). The round moved no diode, cut the halos again with the spans of one
or two sites between diodes left open (4 such spans at each bank, 14 at the
link RAM), changed no net, so no net was routed again, and placed the filler
cells::

    [INFO FLW-1033] Macro diodes: 0 new pin diodes, 0 moved to their pin's new net, 0 placed again out of rows too close for their well, 0 new load diodes, on 0 nets.
    [INFO FLW-1037] Macro diodes: u_core.u_bufmgr.g_bank\[0\].u_sram.g_2048x64.u_macro halo cut around 288 pin diodes in 2 rows, 137 blockages, 4 spans of one or two sites left to filler cells.

The result was written as DEF into a scratch folder and merged to a GDS there
by the ORFS merge step (which wrote the GDS and then stopped on its own log
file, missing in the scratch folder). A KLayout script in the scratch folder
emptied the 11 SRAM cells of that GDS, since sign-off reads them as black
boxes, and the kit's deck ran on it with the tables ``nwell nbulay`` and the
switches of sign-off's own well run, from 10:02 to 10:09::

    KLayout DRC run for tables 'nwell nbulay' completed in 403.12 seconds
    0 report items

A first run of the deck on the GDS with the SRAMs' contents was stopped after
12 minutes in NW.b, as was the same run on run35's GDS. The same emptying and
deck on run35's unsealed GDS, from 10:10 to 10:16, gave 25 items, all NW.b,
the count of run35's sign-off, so this reduced check sees the fault that
sign-off saw. No seal
ring, fill or sign-off was run on run36; so NW.b, and DRC as a whole, stays
open until a sign-off of af6696b's layout.
