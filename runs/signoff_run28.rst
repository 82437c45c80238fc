Run28: the mended RTL taken to GDS
==================================

run28 is the first layout of the RTL that mends release 1.1's defects in
resets, cell ports, SPI, policer refresh and register crossings (809f87e). It
ran in a fresh clone of 809f87e with ``env -i`` (an empty environment and
HOME), nothing pulled, and the locked limits beside the clone. The flow is
release 1.1's, unchanged. ``make gds NUM_CORES=10`` on cores 0 to 9 took 4
hours 5 minutes (21:38 to 01:43): synthesis to the routed and repaired chip by
00:40, then the GDS, seal ring and fill. The clone then took the commits up to
2a22c98, which change no flow input (documents, unit benches, the model, the
close run's expected cells and the pending list), before its sign-off step.

The sign-off step ran the recipe of ``make signoff`` by hand: the stage
fingerprints, ``signoff run signoff/southerly_iwf.toml -D build=... --out
build/signoff/southerly_iwf -j 9 --record``, and the project's own checks.
A second ``make`` call would have merged the GDS again (OpenROAD-flow-scripts'
finish stage rewrites ``6_final.gds`` on every call) and so repeated the half
hour of seal and fill on an unchanged database.

Synthesis and placement
-----------------------

Synthesis gave 53,152 cells (4.93 mm2 with the SRAMs), 776 more than 1.1's
52,376 (the cells of each unit were not compared). Utilization on the final database is 53.3% of the 7,202,460 um2 core,
within 3 points of the planned 52% (1.1: 53.0%). After the clock tree the
flow's own timing read +0.318 ns setup and +0.080 ns hold.

Routed ECO
----------

The ECO's rounds each start from sign-off's extraction of the round before:

==========  ================  ================  ==========================================
Round       Setup before      Hold before       What it did
==========  ================  ================  ==========================================
1           +0.622 ns         -0.238 ns         210 cells on 419 nets (6 drivers sized up,
                                                8 nets buffered, hold repair)
2           +0.655 ns         -0.008 ns         10 cells on 20 nets
3           +0.655 ns         +0.027 ns         1 cell on 2 nets
Hold round  +0.655 ns         +0.024 ns         37 endpoints short of 0.060 ns, 19 delay
                                                cells
==========  ================  ================  ==========================================

The final parasitics check of the flow passed. The 26 slew and capacitance
items left in each electrical pass are the board-facing pad pins that sign-off
leaves out.

Stage fingerprints
------------------

``build/fingerprints.txt`` (DEF md5 without header lines)::

    1_2_yosys.v        9dc4a8c992247ad46a19b54d74dbf4ed
    2_floorplan        08b5bf602d354c6eb15032e26c59bdd4
    3_place            cbeb9a45b8d3f20fe32264b05141928f
    4_cts              12f79f80c21a7f51087c5394652c7b1c
    5_route            f4415f1d5736cf79c605e6f4f676fd45
    6_final            f4415f1d5736cf79c605e6f4f676fd45

Own checks on the final database and netlist
--------------------------------------------

``make check-floorplan CHECK_ODB=.../6_final.odb`` passed: utilization 53.3%,
every macro placed and firm, no signal wire above Metal5, and 8 scan chains of
891 to 1,104 flops. The scan shift, memory BIST and four-state simulations of
the final netlist ran beside the sign-off command (results below).

Sign-off
--------

The sign-off command was still running when these results were recorded.
