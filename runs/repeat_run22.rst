Where two runs of one commit parted, and run22 against run23
=============================================================

A clean-checkout ``make signoff`` of a70a0b8 on a 15-core machine ended with
setup +0.331 ns where run21 (513f86e, the same flow) had +0.423 ns, and the
record check failed on ``excepted_endpoints`` (19,936 against 19,850). The
design had not changed, so the flow was not repeating itself.

Stages compared
---------------

Each stage database was written as DEF in a bare OpenROAD session and hashed
without its comment, date and version lines (``scripts/stage_fingerprints.sh``,
``make fingerprints``). run18 and run19 are clones of one commit (5f38b07),
run20 and run21 of two commits with the same flow up to the routed ECO:

==============  ==================  ==================  ==================  ==================
Stage           run18               run19               run20               run21
==============  ==================  ==================  ==================  ==================
1_2_yosys.v     02e8e2e1            02e8e2e1            02e8e2e1            02e8e2e1
3_place         7e3b1a4e            7e3b1a4e            7e3b1a4e            7e3b1a4e
4_cts           40ad06f6            26260ab3            62873c33            ca258314
==============  ==================  ==================  ==================  ==================

The a70a0b8 run also had netlist 02e8e2e1 and placement 7e3b1a4e, and a tree of
its own (986b7c47). Synthesis, floorplan and every placement step repeat in
all five runs, and the clock tree stage is the first that differs.

Cause
-----

The tree stage's logs of run18 and run19 are the same line for line, tree
builder included, up to the step that hangs each SRAM's clock pins on the
leaf of its read capture registers:

::

  run18  [INFO FLW-0962] u_core.u_policer.u_bucket_state.g_512x64.u_macro: 2 clock pins on new leaf
         clkbuf_sram_u_core_u_policer_u_bucket_state_g_512x64_u_macro beside leaf clknet_leaf_242_clkbuf_tap_core_north_net_regs.
  run19  [INFO FLW-0962] ... beside leaf clknet_leaf_220_clkbuf_tap_core_north_net_regs.

run20 and run21 part at the same message, on bank 1's SRAM. That step put the
capture leaves in order with ``lsort -unique`` on the database's object
handles, and a handle's text holds the object's memory address. The sort by
sink count that follows is stable, so among leaves with equal sink counts the
addresses decided which leaf came first, and so which parent got the new
SRAM leaf. Everything after the tree (hold buffers, routing, the ECO) then
started from a different tree.

Fix
---

The leaves are put in order by net name before the sort by sink count
(60e0970). From run21's placed database, two tree stages side by side at 7
threads then gave the same 4_cts fingerprint (e70f287a) and the same FLW
messages. No other sort on object handles is left in the flow scripts (a
search for ``lsort`` over flow/ found only sorts on names, numbers and
coordinates).

run22 against run23
-------------------

run22 and run23 are fresh clones of 60e0970, built side by side with an empty
HOME and nothing pulled, each ``make NUM_CORES=7`` on seven cores of its own
(run22 ``make signoff SIGNOFF_FLAGS=--record``, run23 ``make gds`` and then
``make signoff``). Every stage gave the same fingerprint in both:

==================  ================================
Stage               run22 and run23
==================  ================================
1_2_yosys.v         02e8e2e1cae6fefb1541916278b28be8
2_floorplan         7aed924324aa167ba16dfc6d6cfcaf53
3_3_place_gp        dbc6eb5ddaf0dcda9610a177dddbd1e6
3_4_place_resized   3c93b5e7c4b864be9bc71fd321754a83
3_place             7e3b1a4e95a49862a776a591bc0407d7
4_cts               e70f287a8e51eec0683833b283f2163b
5_1_grt             135694a57ca72d13f7ed66c3189a541d
5_2_route           888b37d284749175c9e9dab4f010ac57
5_route             027add4f1dcaf3c874455048fdb60e54
6_final             027add4f1dcaf3c874455048fdb60e54
==================  ================================

The routed ECO's logs (clock leaf step, clock balance, three signal rounds)
agree line for line apart from paths and times. The sealed and filled GDS files
differ only in their header's date, and KLayout's ``strmcmp`` finds the layouts
equal, both for run23's first GDS and for the one that its ``make signoff``
wrote again later (``strmcmp`` of run21's GDS against run22's reports
``Layouts differ``, as it should). Both runs ran on one machine, so
whether another machine repeats them was not tested. The netlist, the
floorplan and the placement are those of run18 to run21 and of the a70a0b8 run
too.

run23 then took run22's record row and ran its sign-off under the release bars.
Its record group passed 16 of 16, and all 95 figures of its report equal
run22's (``runs/signoff_run22.rst``).
