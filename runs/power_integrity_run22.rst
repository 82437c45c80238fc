Static drop and current density of run22 at 1.25 times the workload's power
===========================================================================

The same report as ``power_integrity_run21.rst``, on run22's final layout
(``runs/signoff_run22.rst``) and the instance power table of its sign-off
groups, written by ``make pi-report`` inside run22's ``make signoff``.

Every instance's workload power is multiplied by 1.25 and set with
``set_pdnsim_inst_power``: 47.44 mW of core power at the workload, 59.30 mW
solved, for 275,354 of 275,638 instances. Each rail is fed only at its six
supply pads, on the pads' own supply pins, and the layer resistances are the
technology LEF's. The pads' 2.46 mW is left out.

=====  ==================  ======================  ===========================
Rail   1.25 x workload     workload (1.6% limit)   worst pin at 1.25 x
=====  ==================  ======================  ===========================
VDD    6.24 mV, 0.52%      4.99 mV, 0.42%          (1933.2, 483.8) um
VSS    5.07 mV, 0.42%      4.06 mV, 0.34%          (1800.2, 2808.5) um
=====  ==================  ======================  ===========================

The worst VDD pin is a filler cell on the south row at y = 484 um, as in run18
and run21, and the worst VSS pin one below the north pads. The maps are
``power_integrity_run22_vdd.png`` and ``power_integrity_run22_vss.png``.
Sign-off's own ir group read 0.417% (5.00 mV) at the workload's power, fed over
its 6 pin shapes of each rail.

Worst DC current density at 1.25 times the workload's power, both nets, against
70% of the LEF's DCCURRENTDENSITY:

==========  ======  ==========  ======
Layer       Share   Layer       Share
==========  ======  ==========  ======
Metal1      30.8%   Via1-Via4   3.5%
Metal2      0.8%    TopVia1     5.1%
Metal3      0.2%    TopVia2     3.8%
Metal4      2.8%    TopMetal1   2.2%
Metal5      3.1%    TopMetal2   2.5%
==========  ======  ==========  ======

The worst Metal1 segment is the VDD rail at (1912.76, 483.84) um, the piece
that run18's worst figure (29.0%) was on, between the TopMetal1 straps at
x = 1908.4 and 1958.8 um. run21's 34.3% was on the east end of the same span,
where the clock ECO had left a south-tree leaf driver toggling beside the feed
via with only antenna diodes on its net (``runs/handoff_checks_run21.rst``).
In run22 the worst piece is back at run18's place, at a figure near run18's.
Which cells load the span in run22 was not read. 2,797 VDD and 4,542 VSS
segments inside pad cells are left to the pads' rating, and 559 VDD and 2,201
VSS segments that match no drawn supply shape are taken at minimum size.
Dynamic drop, the other corners and IOVDD/IOVSS were not analysed.
