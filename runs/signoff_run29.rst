Run29: sign-off of run28's layout with the corrected crossing entries
=====================================================================

run29 is a whole sign-off of run28's final layout (the mended RTL, 809f87e)
with the configuration of 09c5454, whose crossing entries b6eaaf3 corrected.
No flow stage ran again. In run28's clone, which had taken 09c5454 (only the
sign-off configuration, documents and records changed since 809f87e), we ran
the recipe of ``make signoff`` by hand with ``env -i``: the stage
fingerprints, ``signoff run signoff/southerly_iwf.toml -D build=... --out
build/signoff/southerly_iwf -j 9 --record`` on cores 0 to 8, and the project's
own checks. run28's sign-off output was kept apart for comparison.

Stage fingerprints
------------------

The fingerprints of run28's database, taken again, equal those in
``runs/signoff_run28.rst`` at every stage (``cmp`` of the two files exits 0).

Sign-off
--------

The sign-off command ran from 04:13 to 06:10 (1 hour 56 minutes) and ended::

    SIGNOFF OPEN southerly_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_interval_cycles=185.51 synth_cells=53121 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.7596e+05 wire_length_um=5.033e+06 power_mw=36.78 period_ns=11.428 setup_slack_ns=0.65462 hold_slack_ns=0.060629 timed_endpoints=87702 exceptions=18 excepted_endpoints=20118 max_delays_ns=11.428

The crossings group passed 12 of 12 items. The routing group stays open on
its pending tool row, with the same 68 signal ports whose terminals sit on the
bond pads::

    fail top_layer: 68 nets above Metal5: cell_in_addr[0] on TopMetal2 at 2480.000 105.000 um, ...

Every other group passed, with run28's figures. The 14 record figures equal
run28's, so ``--record`` left ``runs/signoff.csv`` unchanged. The three SPEF
files equal run28's apart from their ``*DATE`` line, and the power group's
instance table equals run28's byte for byte. Against run28's log, only the
crossings group's result and the groups' order and run times differ. The
mutation group caught 26 of 30 (control 15 of 20) with the same four
survivors, and DRC found 0 markers and LVS passed 26 of 26 on the sealed and
filled GDS.

Own checks and hand-off figures
-------------------------------

All of these ran on run28's final database and netlist and on run29's sign-off
outputs, and each gave run28's figures where run28 had one:

- ``make check-floorplan``, the scan shift, memory BIST and four-state
  simulations passed (11 of 11 SRAMs in 102,205 core cycles, 0 errors in
  9,030 samples).
- ``make check-clocks`` passed at every corner and mode (slow corner skew
  core_clk 0.499 ns, if_clk 0.423 ns, scan_clk in shift 0.525 ns).
- ``make check-current-density`` passed at 18.7% (a VDD Metal1 rail), and
  ``make pi-report`` gave 0.36% on VDD and 0.33% on VSS at 1.25 times the
  workload's power.
- ``make pin-timing PIN_TIMING_RUN=run29`` gave run28's table, and
  ``make clock-power CLOCK_POWER_RUN=run29`` 11.259 mW of 36.780 mW.
- ``make views`` and ``make views-check`` passed. The GDS has 24 seal ring
  shapes and 2,468,065 fill shapes on 9 layers, the abstract's 72 pins equal
  the netlist's ports, the netlists have 56,316 logical and 280,933 physical
  instances, and each SPEF leaves no driver partly annotated (68 port and pad
  nets on the bond pads have none). Into 8 pF the latest clock-to-out is
  8.743, 5.443 and 3.707 ns (``cell_out_soc``) at the slow, typical and fast
  corners, and the earliest 6.726, 3.998 and 2.684 ns (``frame_out_eop``).
- ``make iovdd-current`` gave 740 uA on average from the run's activity, and
  263 mA (typical) and 405 mA (fast) with all outputs rising at once, the
  same as on run26.
- ``make shift-margins`` gives the worst shift-mode slack among the endpoints
  whose worst path starts or ends at the scan pins (setup at the slow corner,
  hold at the fast one): scan in (``frame_in_data``) +25.18 and
  +0.07 ns, scan out (``frame_out_data``) +22.22 and +0.61 ns, and
  ``scan_en`` +22.28 and +0.18 ns.
