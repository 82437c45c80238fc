Static drop and current density of run21 at 1.25 times the workload's power
===========================================================================

The same report as ``power_integrity_run18.rst``, on run21's final layout
(``runs/signoff_run21.rst``) and the instance power table of its sign-off
groups, written by ``make pi-report`` inside run21's ``make signoff``.

Every instance's workload power is multiplied by 1.25 and set with
``set_pdnsim_inst_power``: 47.45 mW of core power at the workload, 59.30 mW
solved, for 275,374 of 275,658 instances. Each rail is fed only at its six
supply pads, on the pads' own supply pins, and the layer resistances are the
technology LEF's. The pads' 2.46 mW is left out.

=====  ==================  ======================  ===========================
Rail   1.25 x workload     workload (1.6% limit)   worst pin at 1.25 x
=====  ==================  ======================  ===========================
VDD    6.21 mV, 0.52%      4.97 mV, 0.41%          (1933.2, 483.8) um
VSS    5.07 mV, 0.42%      4.05 mV, 0.34%          (2093.3, 2899.3) um
=====  ==================  ======================  ===========================

The worst VDD pin is a filler cell on the south row at y = 484 um, as in run18,
and the worst VSS pin one near the north pads. The maps are
``power_integrity_run21_vdd.png`` and ``power_integrity_run21_vss.png``.
Sign-off's own ir group read 0.415% (4.98 mV) at the workload's power, fed over
its 6 pin shapes of each rail.

Worst DC current density at 1.25 times the workload's power, both nets, against
70% of the LEF's DCCURRENTDENSITY:

==========  ======  ==========  ======
Layer       Share   Layer       Share
==========  ======  ==========  ======
Metal1      34.4%   Via1-Via4   3.9%
Metal2      0.8%    TopVia1     5.1%
Metal3      0.2%    TopVia2     3.8%
Metal4      2.8%    TopMetal1   2.2%
Metal5      3.1%    TopMetal2   2.5%
==========  ======  ==========  ======

The worst Metal1 segment is a VDD rail at (1956.92, 483.84) um, on the same
south row as the worst VDD pin. It carries 0.344 mA/um against run18's
0.290 mA/um at (1912.76, 483.84) um; we did not look into which cells load it.
``scripts/check_current_density.py`` on sign-off's own ir results gives the same
rail at 34.3%. 2,797 VDD and 4,542 VSS segments inside pad cells are left to
the pads' rating, and 554 VDD and 2,182 VSS segments that match no drawn supply
shape are taken at minimum size. Dynamic drop, the other corners and
IOVDD/IOVSS were not analysed.
