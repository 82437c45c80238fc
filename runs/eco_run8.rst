Routed ECO and the regional trees (run8)
========================================

run8 is ``make signoff NUM_CORES=8`` in a fresh clone at commit 24fcd50: the
trees by region, hold delay cells after the tree, and the new ECO stage on the
routed database (``flow/route_eco.tcl``). The ECO script was still being
written while run8 routed, so commit 52574fb was pulled into the clone before
its ECO step started. run8 was stopped by hand in the GDS step, to leave the
machine's memory to run9, and has no sign-off.

The ECO was first tried on a copy of run7's routed database. Keeping the
routed wires and rerouting only the nets that the repair touched failed in
two ways. The router could not read back its own wires on the off-track pins
of the SRAMs and pads::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(399.84, 527.1) end=(401.625, 529.2), layer Metal2 on net net797

net797 is a tie-high net of an SRAM BIST pin, and its DEF wire is orthogonal.
With those nets rerouted as well, the first pass reported 157,282 violations
at 30%. The stage now removes every signal wire after the repair and routes
the chip again in full from the updated guides, which took about 15 minutes
and ended with no violation.

Figures
-------

Tree and global route as the flow reports them (slow and fast corners,
estimated parasitics), then the ECO's own extraction (OpenRCX, flow SDC):

==============================  ==========  ==========
Figure                          run7        run8
==============================  ==========  ==========
setup after the tree            -0.079 ns   +0.040 ns
hold after the tree             -1.176 ns   +0.030 ns
setup after global route        +0.040 ns   +0.093 ns
router violations               0           0
setup, extracted, before ECO    -1.777 ns   -1.784 ns
hold, extracted, before ECO     -1.080 ns   -1.060 ns
slew / capacitance pins         383 / 207   351 / 189
setup after ECO                 .           -1.051 ns
hold after ECO                  .           -0.019 ns
slew / capacitance after ECO    .           136 / 118
==============================  ==========  ==========

Extraction reads about 1.8 ns worse than the estimate at global route. The
worst path after the ECO runs from ``u_core.u_reset.sweep_active`` through
a chain of ``sg13g2_buf_1`` fanout buffers, each driving 0.2 to 0.3 pF with
1 to 1.5 ns slew, into the reassembly state SRAM's data pins::

     6    0.297    1.522    1.220    7.540 v fanout25032/X (sg13g2_buf_1)
     6    0.211    1.331    1.028   10.700 ^ fanout25014/X (sg13g2_buf_1)
     8    0.195    1.232    1.013   13.695 ^ place19555/X (sg13g2_buf_1)
                                    -1.051   slack (VIOLATED)

The repair had met setup with 0.05 ns of margin on the old wires, and the
full reroute then moved these weak nets by up to 1 ns. The ECO now repairs
with 0.3 ns of setup margin, 0.1 ns of hold margin and 20% slew and
capacitance margin, and run9 is the first build with those.
