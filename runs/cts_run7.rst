Clock trees by region (trials on run7's placement)
==================================================

These trials take run7's placement (commit 70e8a3a) through the tree stage
again with the trees rebuilt. Every figure here is from the tree stage:
slow corner, placement parasitics with the platform's clock wire RC, timed in
func and shift with the committed constraints. The specification asks for at
most 3.5 ns from pad to any flop or SRAM clock pin and at most 0.6 ns of skew.

Cause
-----

The tree of run7 read core_clk 3.72 to 6.83 ns and if_clk 3.41 to 4.55 ns.
Tracing the earliest and latest pins showed three causes.

The tree builder now moves every clock gate and mux to the middle of its
fanout. It took the root mux from beside its pad to the die centre
(1745, 1719), so the pad drove 1.3 mm of wire and the clock reached the first
tree buffer at 2.0 ns. The long-wire buffer that repair put on that net landed
in the halo between the north banks, and legalization moved it 824 um east.
The BIST gate went onto an SRAM and was legalized 826 um away::

    wire23745/A                      (2524, 2370) in 0.780/1.139
    u_core.u_core_clk_mux.u_mux/A0   (1745, 1719) in 1.500/0.570
    clkbuf_regs_0_core_clk/A         (1752, 1723) in 2.027/0.236

One H-tree covered the whole core. Its branch points for the north strip and
for the rows south of the banks fall on the SRAM field, where no buffer can
stand, so the branches stayed in the channel and the leaves reached those rows
through wires of 1.2 mm (north strip 4.4 to 4.8 ns against 3.9 in the channel).

The gated branches hung from leaves of a separate macro tree, so each added
the gate, a slow single-strength drive and a tree of its own. The BIST
registers came last at 6.0 to 6.8 ns, because one gate in the channel clocked
the controller there and its result registers in the north strip, and its
tree crossed the field twice.

Fix
---

``flow/cts_trunk.tcl`` builds a trunk of fixed ``sg13g2_buf_16`` for each pad:
one beside the pad, one at the north end of the slot and one in the channel.
The registers, gates and SRAMs are split into regions (north strip, channel,
south rows under the banks, west band, east band), each with a tap buffer and
a tree of its own, and the tree builder runs on those nets only. The root mux,
the trunk and the gates are held in place during the build, and the slot net
is kept from long-wire repair. A gate whose registers lie in two regions gets
a copy in the second one (the BIST gate, 165 registers in the north strip).

Each gate is also placed at the middle of its registers before the build,
unless that point is on a macro, so that its single-strength output drives a
short wire. After the build, ``flow/cts_balance.tcl`` moves each gate's clock
input up its region's tree by the lateness of its registers, then puts
``sg13g2_buf_4`` cells in front of each early tap until the middle of every
region's arrival range is within 80 ps of the latest one. The interface tree
is aligned to the core tree as well, because scan_clk drives both in shift.
The SRAM leaf step now tries every capture leaf of a macro before it gives up
(bank 3 was left on the macro tree otherwise).

Two balancing rules were tried and dropped. Region means that counted the
gated registers left the channel's own registers 0.5 ns ahead of the rest, and
delaying a region's direct registers behind a late gate also moved the gates
on the first level of its tree, which left core_clk at 0.81 ns of skew.

Results
-------

=========================  ===================  ===================
Figure                     run7 tree            regional tree
=========================  ===================  ===================
core_clk insertion (ns)    3.72 to 6.83         2.52 to 3.11
core_clk skew (ns)         3.11                 0.59
if_clk insertion (ns)      3.41 to 4.55         2.62 to 3.11
if_clk skew (ns)           1.14                 0.50
scan_clk insertion (ns)    3.21 to 6.32         2.61 to 3.20
scan_clk skew (ns)         3.11                 0.59
setup after repair (ns)    -0.079               +0.014
hold after repair (ns)     -1.176               +0.065
clock buffers              3,466                2,327
sinks over 150 ps, typ     30 (worst 762 ps)    4 (worst 438 ps)
=========================  ===================  ===================

Our own check (a copy of the clock check that estimates placement parasitics
instead of reading a SPEF) reported at the slow corner::

    PASS slow func core_clk: 6640 sinks, insertion 2.518 to 3.110 ns, skew 0.592 ns
    PASS slow func if_clk: 1702 sinks, insertion 2.617 to 3.114 ns, skew 0.497 ns
    PASS slow shift scan_clk: 8342 sinks, insertion 2.609 to 3.200 ns, skew 0.592 ns

Slack is the flow's own after repair, over both corners. The regions' spreads
set the skew now: the south rows run from 2.52 to 3.06 ns, because the pocket
between the reassembly state and bank 1 is reached last, and the channel tree
came out one buffer late (2.95 to 3.11 ns).

Open points
-----------

core_clk and scan_clk meet the skew limit by 8 ps only, so routing will decide
them. The four sinks over 150 ps hang directly on branch nets of the south and
east trees, the worst (``u_core.u_reassembler.ras_bank_wdata[55]``) at 446 ps
at the slow corner. Setup after repair is positive but 36 ps short of the
flow's 50 ps margin.

Not checked: these are estimates before routing, with the platform's clock
wire RC on every layer. The router is free to take clock nets round the SRAMs
on Metal2 to Metal4, and the 940 um slot wire is unbuffered, so the routed
figures can differ. No clock layer range or non-default rule was set, so the
router may take any layer for the trunk. The typical corner was run in func only,
and the fast corner, the mbist mode and sign-off's port-register skew were not
run. The trials read the flow constraints of commit 70e8a3a, so the scan_en
bound added since is not in these figures.
