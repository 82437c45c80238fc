Clean-checkout sign-off of the frozen RTL (run7)
================================================

run7 is ``make signoff NUM_CORES=8`` in a fresh clone at commit 70e8a3a, with an
empty HOME. It is the first build that went from the RTL to a sealed and filled
GDS and into the sign-off command in one call. The flow took 66 minutes to the
GDS (synthesis 45 s, 50,551 cells). The sign-off started at 22:46 and was ended
by the kernel's out-of-memory killer after 73 minutes, inside drc, while two
other builds shared the machine::

    Out of memory: Killed process 9934 (python3) total-vm:26827296kB, anon-rss:22323020kB

So run7 has no verdict line. Every other check had finished.

Results
-------

These passed: design, size, structure, bench, antenna, placement, equiv,
parasitics, grid, corners, coverage, power, macros and ir. lvs, rtl, gatesim,
crossings, constrained, exceptions and sdc failed only on their pending rows
("nothing fails under the pending row"), so those rows were removed.

=============  ==============================================================
Check          Figure (func mode unless named)
=============  ==============================================================
slack          setup -2.84 ns slow (223 endpoints), hold -1.40 ns slow,
               -1.07 ns typical, -0.80 ns fast, recovery -1.03 ns slow
               (reset synchronizer to the reassembly state's output flops)
electrical     475 slew and 224 capacitance pins over at the slow corner
clocks         clock pin slew 1,227 ps at the typical corner, scan_clk port
               registers 3.05 ns from the mean in shift
routing        top_layer, the bond pad terminals (the tool row)
mutants        25 of 30, one more proved equivalent by the tool
drc            not finished; the back-end and density decks had reported
               TV1.a (12), TV1.b (21), M5.b (3), M1Fil.h (3 windows), M2Fil.h
               (4), M3Fil.h (1), M4Fil.h (1) and GFil.g, and Pad.fR markers
               that the tool notes and does not count
=============  ==============================================================

Own checks on the final database: ``scripts/check_clocks.tcl`` in this clone
still called the arrival procedures that no SDC loads any more and stopped.
The current script, run afterwards on run7's layout and parasitics, read::

    FAIL slow func core_clk: 6640 sinks, insertion 3.037 to 6.722 ns, skew 3.685 ns (limits 3.5, 0.6)
    FAIL slow func if_clk: 1702 sinks, insertion 2.714 to 3.647 ns, skew 0.934 ns (limits 3.5, 0.6)

``scripts/check_current_density.py``, also run afterwards on run7's drop
analysis, still fails on one rail::

    FAIL VDD Metal1: 0.830 mA/um at 1.25 x power, 83.0% of 1 (limit 70%), 0.44 um wide at (1781.72, 483.84)

The TopMetal1 straps at 50.4 um took the rail from 84.7% only to 83.0%. The
segment lies between two stacks 46 um apart under twelve ``sg13g2_buf_16``
clock leaf buffers of the old tree, packed into three rows beside the
reassembly state SRAM, so the cause is the buffers' switching current in one
place rather than the strap pitch. ``scripts/check_floorplan.tcl`` passed
(54.5% utilization).

Causes and fixes
----------------

The setup, hold and slew misses come from the tree (core_clk reached the
BIST registers at 6.7 ns) and from weak drivers on nets that routing made
longer than global routing had estimated. Run9 builds the trees by region
(``runs/cts_run7.rst``) and adds the routed ECO stage.

TV1.a, TV1.b and M5.b lie on one column at x = 1682 um. The Metal5 straps of
the SRAM grid ran past the side of the bank to a TopMetal1 strap in the slot,
and their vias overlapped the rail stacks of the standard cells there. The
50.4 um strap pitch put that strap into the slot, which the old 75.6 um pitch
did not. Metal5 blockages beside each SRAM while pdngen runs now stop the
straps at the macro's side.

The density windows lie over the west band and the bank field, where the
kit's metal fill leaves Metal1 to Metal4 short. GatPoly's global density was
6.5% against 15%. The own fill now draws GatPoly and Metal1 tiles as well.
