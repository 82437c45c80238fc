Sign-off of run27 (release 1.1, second run)
===========================================

run27 is ``make signoff NUM_CORES=7`` in a fresh clone at 97e404a, with
``env -i`` (an empty environment and an empty HOME), nothing pulled, and the
locked limits beside the clone, on cores 7 to 13. It started at 19:01, beside
run26 (cores 0 to 6), and took 4 hours 11 minutes: 63 minutes from synthesis to
the routed chip (to 20:04), 87 for the ECO (to 21:31), 31 for the finishing
steps, the seal ring and the fill (to 22:02), 61 for the sign-off command (to
23:03) and 9 for the own checks. At 21:38, while the flow was in its finishing
steps and before its sign-off recipe began, the clone took 731d02d, which
changes only ``runs/signoff.csv`` (run26's record row), so that run27's record
check compares it with run26. Every stage input is that of 97e404a.

Verdict
-------

::

    SIGNOFF OPEN southerly_iwf (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The open items are the two rows of the pending list, with the same text as on
run26: the mutation score (25 of 30, control 15 of 20, the same ten survivors)
and the routing tool row (the same 68 signal ports on the bond pads). Every
other group passed; ``record`` passed 16 of 16 items against run26's row, and
its figures line is run26's, figure for figure::

    figures: bench_frame_interval_cycles=185.51 synth_cells=52376 die_area_um2=1.156e+07 core_area_um2=7.2025e+06 cell_area_um2=9.5845e+05 wire_length_um=5.111e+06 power_mw=36.294 period_ns=11.428 setup_slack_ns=0.49706 hold_slack_ns=0.06071 timed_endpoints=86914 exceptions=18 excepted_endpoints=19924 max_delays_ns=11.428

Repeat
------

- Stage fingerprints (``build/fingerprints.txt``, written by ``make signoff``
  before the sign-off command): equal to run26's at every stage, from
  ``1_2_yosys.v`` (02e8e2e1) through ``4_cts`` (8ac20195) and ``5_route`` to
  ``6_final`` (8993bc53); ``diff`` of the two files is empty.
- The final database and netlist are equal byte for byte: ``md5sum`` of
  ``6_final.odb`` (6a4f7d6e) and ``6_final.v`` (9f06e034) is the same in both
  clones.
- KLayout's ``strmcmp`` of the two ``6_final.gds`` files (133,175,448 bytes
  each) exits 0 with no difference reported.
- The ECO read the same setup and hold before each step as run26
  (``runs/signoff_run26.rst``): +0.038 / -0.470, +0.497 / -0.125, +0.497 /
  -0.029 and, before the hold round, +0.497 / +0.047 ns.

Both clones ran on one machine, at 7 threads each; another machine or thread
count was not tried.

Groups and own checks
---------------------

Each group's item count equals run26's: lock 3, design 14, size 2, structure 6,
equiv 6, bench 16, antenna 1, placement 3, crossings 12, coverage 3, grid 11,
parasitics 3, electrical 28, slack 60, corners 15, exceptions 3, constrained 26,
clocks 15, sdc 33, gatesim 24, power 4, macros 23, ir 2, rtl 6, drc 3, lvs 26,
goals 3, record 16; routing 5 of 6 and mutants 1 of 2. ``make`` exited 0. The
lines of the two logs from the sign-off command on that start with PASS, OPEN,
FAIL or N/A, and the fail and survivor lines, sorted and compared with
``diff``, differ only in the record group (not applicable on run26, which
wrote the row), two run times and the clone's path. The own checks thus gave
run26's figures:

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
clock insertion and skew (slow)            core_clk 2.533 to 2.972 ns, if_clk and scan_clk in
                                           shift 2.561 to 3.073 ns; 15 of 15 cases pass
current density at 1.25 x power            worst 23.3%, a Metal1 rail of VDD
power integrity from the pads (1.25 x)     VDD 4.50 mV (0.38%), VSS 3.77 mV (0.31%)
floorplan                                  53.0% utilization; 8 chains traced pad to pad,
                                           8,316 of 8,316 scan flops
scan shift on the final netlist            8 chains passed
memory BIST on the final netlist           19 checks, all 11 SRAMs pass, 102,205 core cycles
four-state run                             0 errors in 9,030 samples, RTL and final netlist
=========================================  ==================================================
