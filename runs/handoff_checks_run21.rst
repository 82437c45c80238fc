Drivers without parasitics and the worst Metal1 rail of run21
==============================================================

We read two figures of run21's hand-off back against its final database. The
views check finds 698 drivers without parasitics in each SPEF, and the current
density check puts the worst supply wire at 34.3% of the technology LEF's
limit, on a VDD rail of Metal1, where run18 read 29.0%. Neither figure hides a
missing extraction or a weaker grid. Both lead to clock buffers that drive
nothing: 7 of them in both runs, and in run21 an eighth, which the clock ECO
left on that rail beside a feed via.

Drivers without parasitics
--------------------------

The parasitics check links the logical netlist of the views and reads the SPEF
of each corner into it. That netlist has no supply nets and no filler, corner or
bond pad cells. ``report_parasitic_annotation -report_unannotated`` lists the
same 698 drivers in all three SPEFs of run21. We looked each of them up in
run21's final database for its net, its routed wire (``dbWire``) and its loads:

===========================  =======  ================================================  =======  =============================================
Group                        Drivers  Example                                           dbWire   Loads
===========================  =======  ================================================  =======  =============================================
Clock tree dummy loads       623      ``clkload0/Y`` (sg13g2_inv_1)                     no net   none, the output pin is unconnected
Input ports                  42       port ``cell_in_addr[0]``                          none     bond pad and ``u_pad_cell_in_addr_0/pad``
Pads to output ports         26       ``u_pad_cell_in_clav/pad`` (IOPadTriOut16mA)      none     bond pad and port ``cell_in_clav``
Clock buffers without loads  7        ``clkbuf_1_0__f_clkbuf_tap_core_north_net/X``     none     none
===========================  =======  ================================================  =======  =============================================

The dummy loads are 525 inverters and 98 buffers that clock tree synthesis
hangs on its nets for balance. The port and pad nets join the pad cell's pad
pin, the bond pad and the port pin (a 70 x 70 um TopMetal2 square on the bond
pad) by overlap, so they carry no wire. None of the 698 is a routed signal net.
Supply nets, fillers and antenna diodes cannot appear in the list, since they
are not in the logical netlist or have no output pin. The 1,320 tie cells all
drive nets that every SPEF annotates (``net186`` is ``*D_NET *43066``,
for example). run18's views give the same 698 drivers in the same four groups.

The 7 clock buffers without loads are a finding of their own. They are
sg13g2_buf_16 in the trees built on four tap nets: ``clkbuf_1_0__f`` and
``clkbuf_1_1__f`` of ``clkbuf_tap_if_east_net`` and of
``clkbuf_tap_if_west_net``, ``clkbuf_1_0__f`` of ``clkbuf_tap_core_north_net``,
and ``clkbuf_leaf_0`` and ``clkbuf_leaf_2`` of ``clkbuf_tap_core_west_net``.
Their inputs are on live clock nets, so they toggle, and
sign-off's instance power table gives them 66.3 uW together in run18 and in
run21. We did not trace which step leaves them.

The check
---------

``scripts/views_check_parasitics.tcl`` now also reads the final database into a
second database (``VIEWS_ODB``, else ``flow/results/.../6_final.odb`` beside
the views, since ``make views-check`` names none). It prints one line for each
group of drivers without parasitics and fails on any such driver whose net has
routed wire, and on any driver that it cannot find in the database. On run21's
views it passes, with these lines for each corner::

    spef southerly_iwf_typ_1p20V_25C.spef: 0 drivers partly annotated, 698 without parasitics
    spef southerly_iwf_typ_1p20V_25C.spef: 42 without parasitics as input port to its pad, 0 of them on routed wire, ...
    spef southerly_iwf_typ_1p20V_25C.spef: 7 without parasitics as net without loads, 0 of them on routed wire, ...
    spef southerly_iwf_typ_1p20V_25C.spef: 623 without parasitics as unconnected output, 0 of them on routed wire, ...
    spef southerly_iwf_typ_1p20V_25C.spef: 26 without parasitics as pad to its output port, 0 of them on routed wire, ...

On a copy of run21's typical SPEF with the ``*D_NET *1`` section (net
``_00000_``) deleted, it exits 1::

    spef southerly_iwf_typ_1p20V_25C.spef: 1 without parasitics as signal net, 1 of them on routed wire, ...
    FAIL spef southerly_iwf_typ_1p20V_25C.spef: u_core.u_spi.reasm_timeout[0]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
        drives _00000_ over 91 routed wire segments to 6 loads, and has no parasitics

With no final database at the default path it fails with ``FAIL spef: no final
database``. One pass over three SPEFs takes 56 s and 0.73 GB.

The worst Metal1 rail
---------------------

In both runs the worst figure is on the same VDD followpin, a Metal1 rail
0.44 um wide at y = 483.84 um, shared by the rows at y = 480.06 and 483.84 um.
It lies between the TopMetal1 straps at x = 1908.4 and 1958.8 um. Each strap
feeds the rail through a stack of 10 cuts on each of Via1 to Via4 and 4 on
TopVia1, every 50.4 um, and the grid is the same in both runs. The figures
below are from sign-off's ``ir/VDD.current.csv`` of each run, at the workload's
power, with the check's factor of 1.25 applied only in the third row:

========================================  ==========================  ==========================
Quantity                                  run18                       run21
========================================  ==========================  ==========================
Worst piece of the rail                   x = 1912.76 to 1913.02 um   x = 1956.92 to 1957.18 um
Current in it                             102.2 uA                    120.9 uA
At 1.25 times, against 1 mA/um            0.290 mA/um, 29.0%          0.343 mA/um, 34.3%
Via stack at x = 1908.4 um                111.4 uA                    111.1 uA
Via stack at x = 1958.8 um                103.7 uA                    124.3 uA
Cell power on the rail between them       223.6 uW                    268.3 uW
Of it in clock cells                      223.5 uW                    268.2 uW
========================================  ==========================  ==========================

A cell that sticks out of the span counts in proportion to its width inside it.
The neighbouring spans of the same rail carry 75 to 152 uW. This span is the
worst in both runs because the south core tree's four level-5 buffers sit on it
within 27 um, each a sg13g2_buf_16 of 50 to 60 uW. The clock cells on the span,
with their power in sign-off's instance table:

==============================================================  ====================  ========  ========
Cell (sg13g2_buf_16 unless noted)                               Left edge x (um)      run18     run21
==============================================================  ====================  ========  ========
``clkbuf_5_26_0_clkbuf_tap_core_south_net_regs``                1918.08, row below    55.2 uW   58.0 uW
``clkbuf_5_27_0_clkbuf_tap_core_south_net_regs``                1920.96, row above    57.1 uW   59.3 uW
``clkbuf_5_30_0_clkbuf_tap_core_south_net_regs``                1930.08, row below    49.2 uW   52.1 uW
``clkbuf_5_31_0_clkbuf_tap_core_south_net_regs``                1933.44, row above    49.8 uW   50.6 uW
``clkbuf_leaf_39_clkbuf_tap_core_south_net_regs``               1901.28, row below    13.4 uW   13.4 uW
``clock_balance_clkbuf_3_4_0_...`` (sg13g2_buf_2)               1908.96, row above    4.0 uW    4.0 uW
``clkload70`` and ``clkload71`` (sg13g2_inv_4)                  1915.20 and 1942.08   0.9 uW    0.9 uW
``clkbuf_leaf_32_clkbuf_tap_core_south_net_regs``               run21 only, 1945.44   19.6 uW   36.0 uW
==============================================================  ====================  ========  ========

The change is ``clkbuf_leaf_32``, which run18 has elsewhere. After clock tree
synthesis it sits at (1945.44, 483.84) um in both runs and drives 8 reassembler
flops at y = 760 to 779 um. In run21 the global route's antenna repair put 9
antenna diodes on its net, and in run18 none. The clock ECO (``flow/clock_eco.tcl``) moves a leaf
driver to its sinks when the sinks it mends (those over 110 ps of slew, or all
sinks of a driver more than 150 um away) are every load of the net. Otherwise it
builds a twin (``_near``) for the slow sinks. Both tests count every input pin
on the net, diodes included. In run18 the 8 flops were every load, so the
driver was moved to (1958.88, 778.68) um, off this rail. In run21 they were 8 of
17 loads, so the slew rule built the twin
``clkbuf_leaf_32_clkbuf_tap_core_south_net_regs_near``, which took the 8 flops
at (1959.84, 759.78) um. The original stayed beside the east via stack, still
fed from ``clknet_5_23_0``, and drives its routed net up to the flop rows with
only the diodes on it. Its switching power went from 5.9 uW to 23.0 uW, 36.0 uW
in all, and none of it does any work. The ECO logs read
``Clock ECO: 12 twin leaf drivers, 68 leaf drivers moved`` in run18 and
``Clock ECO: 13 twin leaf drivers, 66 leaf drivers moved`` in run21.

Together with 8.8 uW more on the four level-5 buffers, the span gains 44.7 uW
(20%) and the east stack 20.6 uA (20%). Nearly all of the east stack's current
now turns west, so the worst piece moves from the west side of the span in
run18 to the rail right beside the east stack in run21. The worst figure thus
follows where the clock ECO leaves the leaf drivers of the south tree, and it
can move again in any run whose antenna diodes fall differently. Note that the
solver's current file leaves out each cell's connections to its own pin node,
so a short rail piece between two pin nodes shows only part of the rail's
current. The via stacks' currents are complete.

Leaving antenna diodes out of ``clock_loads``, and removing a leaf driver that
keeps no clock load after its twin is built, would take the 36 uW off this rail
and the 102.3 uW of all 8 idle buffers off the chip. Neither change was made
here.

Tool lines
----------

The parasitics check was run directly, with the environment of ``make
views-check``::

    VIEWS_OUT=$(BUILD)/views CHECK_LEFS="$(IMAGE_LEFS)" CHECK_LIBS="$(TYP_TIMING_LIBS)" \
        openroad -exit -no_init -threads 2 scripts/views_check_parasitics.tcl

The rail figures were read from the solver's files with::

    awk -F, '$1 == "Metal1" && $4 == "Metal1" && $3 == $6' build/signoff/southerly_iwf/ir/VDD.current.csv | sort -t, -k7 -g -r
    awk -F, '$3 == 483.84 && $6 == 483.84 && $1 != $4' build/signoff/southerly_iwf/ir/VDD.current.csv

Cells, vias, loads and stage history came from short OpenROAD probes (not kept)
on ``6_final.odb``, ``5_route.odb``, ``5_2_route.odb``, ``5_1_grt.odb`` and
``4_cts.odb`` of each run. The cell power is the ``total_w`` column of
sign-off's ``power/instances.tsv``. ``3_place.odb`` is byte-identical in the two
runs (md5 ``0b523971``), and ``4_cts.odb`` differs.

Not checked
-----------

We did not trace why the global route put diodes on this net in run21 only,
nor which step leaves the 7 buffers without loads. The third run of a later
commit (30.7%) was not read. We did not solve the rail ourselves, did not rerun
``make pi-report`` or ``make check-current-density``, and looked at the VSS
rails (19.4% in run18, 19.7% in run21) no further. ``make views-check`` as a
whole was not rerun on run21, only its parasitics script.
