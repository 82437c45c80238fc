Nets routed round the SRAMs, and run19's setup miss
====================================================

run19 is ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone
at 5f38b07, with an empty HOME and nothing pulled. Sign-off's slack group
failed it on setup at the slow corner: -0.281 ns on 7 endpoints, from
``u_core.u_bufmgr.free_count[9]`` to the link SRAM's ``B_ADDR[3]``. The
sign-off command was then killed for memory, so run19 has no verdict line
(``runs/runs.rst``).

What the ECO read
-----------------

Each ECO round reads sign-off's extraction and reports the worst setup slack
on it before repair. The repair's own table then shows what it believed
after its moves:

=======  ==================  ===============================  ====================
Round    Before, sign-off    Moves                            Repair's own reading
=======  ==================  ===============================  ====================
1        -0.564 ns           1 resize, 1 buffer, 1 pin swap   +0.657 ns
2        -0.221 ns           1 pin swap                       +0.678 ns
=======  ==================  ===============================  ====================

Sign-off's extraction of the result read -0.281 ns. A third round on a copy
(the same script) mended the one capacitance pin but read the path met again,
and sign-off's extraction still gave -0.278 ns.

Why
---

A probe on run19's repaired database read the nets of the failing path: the
distance between their cells (the bounding box of the cell centres), the
length of their routed wire, their wire capacitance in sign-off's extraction
at the slow corner, and the placement estimate that repair uses for a net it
changes.

=========  =========  ========  ==============  ==============
Net        Distance   Routed    Sign-off wire   Estimate
=========  =========  ========  ==============  ==============
net17361   874 um     2,409 um  0.553 pF        0.203 pF
net18851   913 um     2,788 um  0.707 pF        0.212 pF
net19596   946 um     2,458 um  0.478 pF        0.219 pF
net17453   1,328 um   1,552 um  0.351 pF        0.326 pF
net20403   1,037 um   1,288 um  0.234 pF        0.240 pF
=========  =========  ========  ==============  ==============

The first three join logic at y = 850 to 920 um with logic at y = 1,650 to
1,750 um, across the bank field. The SRAMs block Metal1 to Metal4, and Metal5
runs horizontally, so no wire runs vertically across a bank: net18851 has
1.59 mm of Metal5 and 0.84 mm of Metal4 and goes round. The placement
estimate draws its tree straight across and reads a third of the load. The
last two nets do not cross the field, and their estimate holds. So any move
on one of the first three (a resize, a buffer, a pin swap) made repair read a
gain of several tenths of a nanosecond that the next extraction did not show.

Global-route estimates, tried first
-----------------------------------

Repair could read changed nets on global-route estimates, which see the
blocked layers. On the same copy, ``global_route`` in the ECO session routed
0 nets: the global router skips every net that already has a routed wire
(with the wires deleted in memory it routed all 54,859 nets in 64 s). Repair
then stopped on the first net it changed::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16971/X' and net 'net16970' at grid (2250000, 853200): found route to 1 pins, expected 2

This is the same stop as run13's (``runs/eco_run13.rst``). The approach was
dropped.

Repeaters along the routed path
-------------------------------

Each round now looks at every net on a path short of the 0.1 ns setup margin,
on sign-off's extraction, after the slew and capacitance repair. A net whose
routed wire reaches a load by at least 800 um and at least 1.6 times the
distance to it gets one to three ``sg13g2_buf_8`` repeaters on its routed
path to the farthest such load, about one per 900 um, at the nearest point
clear of the SRAMs by 10 um. The far loads within 300 um of that load move
onto the last repeater. Each new net is short and runs the way the old wire
ran, so its estimate holds. The repeaters are held through the round's
repair, which would otherwise take them out on the strength of the old
estimate. The wire path procedures that the clock step already used for the
south tree's detour (``runs/eco_run17.rst``) now sit in
``flow/route_wires.tcl``.

Buffer removal is now off in the setup repair. On the first trial the setup
repair stopped in the global router, which holds no route for the routed
nets::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With buffer removal off, the same copy ran through. Removal would also judge
the merged net on its estimate alone.

A third round now follows the two, so that the last extraction's misses get
a round of their own.

On a copy of run19's repaired database (round 3, 7 threads) the step put
9 repeaters on 4 nets (net17361, net18851, net19596 and net19089, routed
2.2 to 2.8 mm). Repair then read the path from -0.235 to +0.222 ns with 4
resizes and 2 pin swaps, and 27 nets were routed again with no violation.
``signoff run --only parasitics,electrical,slack`` on the result:

============================  ===========================
Check                         Result
============================  ===========================
parasitics                    3 of 3
electrical                    28 of 28
slack                         60 of 60
setup, slow corner            +0.411 ns (was -0.282 ns)
hold                          +0.034 ns
============================  ===========================

This was one trial on one database. Whether the flow now closes from a clean
checkout is for the next whole run to show (``runs/runs.rst``).
