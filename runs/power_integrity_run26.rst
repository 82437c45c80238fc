Static drop and current density of run26 at 1.25 times the workload's power
===========================================================================

The same report as for run22, on run26's final layout (release 1.1's first
clean run, ``runs/signoff_run26.rst``) and the instance power table of its
sign-off groups, written by ``make pi-report`` inside run26's ``make signoff``.

Every instance's workload power is multiplied by 1.25: 33.84 mW of core power
at the workload, 42.30 mW solved, for 279,698 of 279,982 instances. Each rail is
fed only at its six supply pads, and the layer resistances are the technology
LEF's. The pads' 2.46 mW is left out.

=====  ==================  ======================  ===========================
Rail   1.25 x workload     workload (1.6% limit)   worst pin at 1.25 x
=====  ==================  ======================  ===========================
VDD    4.50 mV, 0.38%      3.60 mV, 0.30%          (1942.3, 483.8) um
VSS    3.77 mV, 0.31%      3.02 mV, 0.25%          (1699.2, 1704.8) um
=====  ==================  ======================  ===========================

run22 (49.90 mW) read VDD 0.52% and VSS 0.42% at 1.25 times. The worst VDD pin
is again a filler cell on the south row at y = 484 um. The maps are
``power_integrity_run26_vdd.png`` and ``power_integrity_run26_vss.png``.
Sign-off's own ir group read 0.301% (3.61 mV) for VDD and 0.252% for VSS at the
workload's power.

Worst DC current density at 1.25 times the workload's power, both nets, against
70% of the LEF's DCCURRENTDENSITY (the report's lines, as written):

::

    PASS Metal1      23.3% of 1 mA/um, 0.233 mA/um, VDD, 0.44 um wide at (1909.86, 483.84)
    PASS Via1         2.5% of 0.4 mA/cut, 0.010 mA/cut, VDD, 10 cuts at (1908.08, 483.84)
    PASS Metal2       0.6% of 2 mA/um, 0.011 mA/um, VDD, 0.29 um wide at (3056.59, 529.2)
    PASS Via2         2.5% of 0.4 mA/cut, 0.010 mA/cut, VDD, 10 cuts at (1908.4, 483.84)
    PASS Metal3       0.1% of 2 mA/um, 0.003 mA/um, VDD, 0.2 um wide at (337.37, 1708.56)
    PASS Via3         2.5% of 0.4 mA/cut, 0.010 mA/cut, VDD, 10 cuts at (1908.4, 483.84)
    PASS Metal4       2.1% of 2 mA/um, 0.041 mA/um, VSS, 2.81 um wide at (2492.97, 614.1)
    PASS Via4         2.5% of 0.4 mA/cut, 0.010 mA/cut, VDD, 10 cuts at (1908.4, 483.84)
    PASS Metal5       2.3% of 2 mA/um, 0.046 mA/um, VDD, 2 um wide at (900.4, 2670.37)
    PASS TopVia1      3.9% of 1.4 mA/cut, 0.054 mA/cut, VDD, 4 cuts at (900.4, 2670.37)
    PASS TopMetal1    1.6% of 15 mA/um, 0.233 mA/um, VSS, 8 um wide at (3047.28, 812.7)
    PASS TopVia2      2.7% of 10 mA/cut, 0.267 mA/cut, VDD, 1 cuts at (3017.2, 2903.04), taken at minimum size
    PASS TopMetal2    1.8% of 16 mA/um, 0.282 mA/um, VDD, 4 um wide at (3017.2, 712.9)

The project's current density check (``scripts/check_current_density.py``,
inside the same ``make signoff``) passed, worst 23.3% on a Metal1 rail of VDD
(run22 30.8%).
