Southerly-IWF design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix in the design
and the test or run that covers it. Rows R1 to R11 come from the review of the
plan before design work; rows S1 to S6 from a second review of the plan while
the RTL was written.

Unit benches are under tests/unit/. Bench runs are the ``+test=`` runs of the
top-level bench in tb/southerly_iwf_tb.sv, whose cases and expected outputs
model/gen_cases.py writes from the model. At commit c1f9dba the 19 unit
benches, the ``stage_fifo`` proof at depths 8 to 12, both Murphi models and
the 11 bench runs pass (bench ``workload`` 185.51 core cycles a frame). The
sign-off and layout figures are from run22 (``make signoff`` in a fresh clone
at 60e0970), whose sign-off also passed its bench and gate-level groups on the
RTL, the synthesized netlist and the final netlist.

=====  ==========================================  ========  ====================================  ==============================================
Row    Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ==============================================
R1     At 6 or 7 staging words the cell FIFOs      high      ``STAGE_DEPTH`` stays in 8 to 12.     Bench run ``workload`` measures 185.51 core
       cannot hold a whole cell, so a cell takes                                                   cycles a frame against 186 (run22's sign-off,
       58 to 60 interface cycles and a frame 203                                                   ``goals``). Bench run ``utopia`` fails on any
       to 210 core cycles against the goal of                                                      gap between back-to-back cells in either
       186.                                                                                        direction. The ``cell_rx_port`` and
                                                                                                   ``cell_tx_port`` unit benches check 53 cycles
                                                                                                   a cell at line rate.
R2     A binary-to-Gray pointer at a depth that    medium    Pointers step through the middle      The ``stage_fifo`` proof
       is not a power of two changes several                 2 x depth codes of the reflected      (tests/unit/stage_fifo/) shows that every
       bits at the wrap, so the reader can see               Gray sequence.                        pointer step flips one bit, the wrap included.
       6 words where 2 were written.                                                               CI proves depth 8, the depth in use, and
                                                                                                   depths 9 to 12 run with ``PROOF_DEPTHS``.
R3     40 VCs with interleaved 1,600-byte PDUs     high      Per-direction quotas, frame to ATM    The Murphi models (model/murphi/, outside CI)
       take 1,000 buffers; nothing can finish                held off at its quota, ATM-to-frame   check that each buffer has one owner, the
       and both directions stop, or a buffer                 PDUs dropped on a failed allocation   direction counts and freedom from deadlock,
       lands in two chains.                                  or past 1,600 bytes, a header         with the free list empty too. The
                                                             reserve for the translator.           ``buffer_manager`` and ``frame_ingress`` unit
                                                                                                   benches check the quotas and the reserve, and
                                                                                                   the ``resource`` and ``errors`` tests of the
                                                                                                   ``reassembler`` unit bench the drops. Bench
                                                                                                   run ``quota`` sends 30 interleaved 1,600-byte
                                                                                                   PDUs with frame out held and checks the
                                                                                                   counters against the model and the free list
                                                                                                   whole again.
R4     Both the translator and frame_egress        medium    The translator alone writes the       Bench run ``translate`` compares every frame
       write the Q.922 header, so a routed-IP                header; ``frame_egress`` only         and cell byte for byte with the model, for
       PDU leaves with the address twice or not              realigns.                             each header class in both modes and both
       at all.                                                                                     directions. The ``translator`` unit bench
                                                                                                   checks the header it writes.
R5     A software reset reaches the core before    high      Reset sequence: close the ports,      Bench run ``resets`` applies each reset alone
       the interface side, so ports accept bytes             acknowledge, reset both FIFO halves   and both together in traffic, ``rst_n`` at
       into logic in reset and a FIFO half reset             with the domain, release through      every other core cycle while a frame and a
       alone shows 10 words in an 8-word FIFO.               the synchronizers, sweep, reopen;     cell cross their FIFOs, and a register read in
                                                             a flush aborts the frame or cell in   the first cycle after release. Bench run
                                                             progress.                             ``close`` checks that a flush cuts the frame
                                                                                                   or cell in progress. The ``reset_ctrl`` unit
                                                                                                   bench checks the sequence rules every cycle,
                                                                                                   with requests at every cycle of FIFO transfers
                                                                                                   and from random states, and the ``stage_fifo``
                                                                                                   bench flushes both halves in traffic.
R6     BIST could start during traffic, access     high      BIST starts only with the ports       Bench run ``bist`` requests BIST during
       the macros around an ``A_BIST_EN`` change,            closed and the datapath in reset,     traffic and checks that the ports stay closed,
       and leave the free list and tables at                 functional enables low around every   the tables are cleared, and traffic resumes
       zero.                                                 select change, sweep and reload       after the reload. The ``mbist`` unit bench
                                                             after it.                             checks the select and enable rules every
                                                                                                   cycle, and the ``reset_ctrl`` unit bench that
                                                                                                   ``bist_run`` comes only with the datapath in
                                                                                                   reset. BIST on run22's final netlist
                                                                                                   (scripts/bist_netlist_sim.sh) passes on all 11
                                                                                                   SRAMs.
R7     The bucket stamp wraps: an idle DLCI is     high      A background refresh visits every     Bench run ``police`` sets the prescaler to 0
       credited a fraction of its burst and its              bucket well inside half a wrap; the   (taken as 15), idles one DLCI past a stamp
       next conforming frame is marked or                    tick comes from a prescaler           wrap and then sends full-size frames, with the
       dropped.                                              register.                             counters against the model. The ``policer``
                                                                                                   unit bench idles a connection past a wrap
                                                                                                   while records arrive every seven cycles, and
                                                                                                   checks each verdict within six cycles.
R8     In shift, the reset synchronizers are       high      In ``test_mode`` each reset comes     Scan shift on run22's final netlist
       scan flops whose output resets the                    from ``rst_n`` through a mux after    (scripts/scan_shift_sim.sh) passes 256 bits
       domain, so shifting a 0 clears the                    its synchronizer; software resets     through each of the 8 chains. The
       chains.                                               held off.                             ``reset_ctrl`` unit bench checks that in test
                                                                                                   mode the resets follow ``rst_n`` and requests
                                                                                                   are ignored. Sign-off ``crossings`` passed in
                                                                                                   run22 with the ``rst_n`` bypass listed for
                                                                                                   ``shift``.
R9     The tri-state pads' tables end at 10 pF,    high      8 pF board load on every output.      The 8 pF load is set in constraints/func.sdc
       so a 10 pF board load fails the                                                             and constraints/shift.sdc, and sign-off
       electrical check on 13 pins.                                                                ``sdc`` passed in run22. Sign-off
                                                                                                   ``electrical`` passed 28 of 28 in run22, with
                                                                                                   the 26 board-facing pad pins' load held to
                                                                                                   their tables' range, as the check notes.
R10    Band macros faced only halos and core       high      Cell strips of 170 and 270 um along   The floorplan check
       edges: ``A_DOUT`` bits overloaded, no                 the core edges face the band macros;  (scripts/check_floorplan.tcl) passed on
       cells near the mid-north pads, and the                halos of 40 um on pin edges and 20    run22's routed chip, with the halos clear,
       F2A descriptor RAM missed its band.                   um elsewhere.                         every pin edge facing 100 um of rows, and
                                                                                                   strips of 354 and 170 um. In run10, 28
                                                                                                   descriptor RAM ``A_DOUT`` pins were over
                                                                                                   64 fF (up to 142 fF). The routed ECO now
                                                                                                   buffers such pins beside the macro, and
                                                                                                   sign-off ``electrical`` passed in run22.
R11    The size was tuned on synthesized cells,    medium    Every flop has a reset;               The sizing is not covered by a test. The
       but placement adds about 6,000, so                    ``STAGE_DEPTH`` is chosen on placed   placed cell counts stand in the run records,
       ``STAGE_DEPTH`` cannot reach 32,000                   cells, and the planned size is        50,042 at depth 8 in run3's placement,
       placed cells.                                         corrected rather than padded.         55,521 in run10's sign-off and 55,909 in
                                                                                                   run22's. The reset check
                                                                                                   ``make check-resets`` runs in ``make check``.
                                                                                                   On the synthesized netlist of commit c070850
                                                                                                   it finds the reset pin of all 8,316 flops
                                                                                                   driven by logic, none tied to a constant or
                                                                                                   unconnected, and no latch. It fails on a copy
                                                                                                   of that netlist with one flop's ``RESET_B``
                                                                                                   tied to ``1'b1``.
S1     A sender stops mid-PDU on 23 VCs. Their     high      Reassembly timeout walk frees the     In bench run ``quota`` a VC that stops mid-PDU
       chains hold the whole ATM-to-frame quota              partial chain of a VC with no cell    is freed three quarters of a walk period to
       and every other VC fails allocation.                  for one to two walk periods, counts   two periods later, counted in ``PDU_TIMEOUT``
                                                             it and discards to the last cell.     with its interrupt, and the rest of the PDU is
                                                                                                   discarded. The ``timeout`` test of the
                                                                                                   ``reassembler`` unit bench frees 40 partial
                                                                                                   PDUs and discards their later cells.
S2     A held-off ``frame_out`` fills the          high      The reassembler reserves a            In bench run ``quota`` 300 short PDUs arrive
       256-entry A2F descriptor queue while                  descriptor slot and a header buffer   with frame out held. 250 to 270 leave, the
       buffers remain; the shared translator                 before handing a PDU on, and drops    rest count in ``A2F_NO_RESOURCE``, and frame
       stalls or overwrites a descriptor.                    the PDU when either is missing.       to ATM goes on. The ``resource`` test of the
                                                                                                   ``reassembler`` unit bench and the ``full``
                                                                                                   test of the ``desc_queue`` unit bench check
                                                                                                   the reservations.
S3     A software reset waits for a port that is   high      Bounded close: an incoming frame      Bench run ``close`` stalls each port
       stalled mid-frame (quota reached, or                  that cannot be stored is taken and    mid-transfer under a reset, bounds every
       ``frame_out_enb`` held low) and never                 dropped, a transfer stalled for       close, and checks that ``PORT_TIMEOUT`` four
       completes.                                            ``PORT_TIMEOUT`` cycles is cut, then  cycles longer moves the close by about 80 ns.
                                                             the port acknowledges.                Bench run ``overlong`` (added after run10)
                                                                                                   covers a long frame in flight. The unit
                                                                                                   benches of the four ports close with a stalled
                                                                                                   controller or ATM layer, and ``frame_rx_port``
                                                                                                   also with a full FIFO.
S4     The datapath reset clears the table         medium    ``table_hold``, on flops that only    The ``reset_ctrl`` unit bench checks that
       SRAMs' address and enable flops                       the chip reset clears, holds the      ``table_hold`` rises a cycle before
       asynchronously while the macros are                   connection map and DLCI index         ``dp_rst_n`` falls and stays until it rises,
       clocked, which can disturb stored rows.               disabled around the reset.            and the ``table_arbiter`` unit bench that
                                                                                                   nothing is granted while it is high. In bench
                                                                                                   run ``resets`` a table write during a sequence
                                                                                                   is kept, and traffic runs on the tables loaded
                                                                                                   before the software resets.
S5     An interface reset flushes the frame-out    high      The writers abort too:                Bench run ``close`` resets the interface while
       FIFO in mid-frame, and ``frame_egress``               ``frame_egress`` frees the rest of    frames leave, and each frame leaves whole or
       continues with the middle of the frame,               its frame and takes the next, and     not at all. The bench fails on any byte
       which leaves without its address.                     the segmenter resumes at the next     outside a frame. The ``abort`` tests of the
                                                             cell boundary. The writers are held   ``frame_egress`` and ``segmenter`` unit
                                                             while their FIFO is in reset          benches flush their FIFOs in traffic. Step 6
                                                             (dbb4caa), so no part of a cell or    of ``close`` resets the interface with 60
                                                             frame reaches a FIFO that is being    cells and 60 frames backed up and checks
                                                             reset or has just been released.      everything after it whole; it failed before
                                                                                                   dbb4caa (1 of 80 PDUs left) and passes at
                                                                                                   4b7e4fd.
S6     Scan capture between the two clock trees    medium    ``scan_en`` is left free in the       The shift constraints (constraints/shift.sdc)
       is timed in no mode, so a pointer flop on             ``shift`` constraints, so capture     leave ``scan_en`` free. Every ``shift`` item
       one tree can race the synchronizer on the             paths between the trees are checked   of sign-off ``slack`` passed in run22 at all
       other.                                                for setup and hold.                   three corners, with setup +2.49 ns and hold
                                                                                                   +0.05 ns at worst, and the whole group
                                                                                                   passed.
=====  ==========================================  ========  ====================================  ==============================================

Faults found in verification
----------------------------

These were found by running the design, not by reading the plan. Each changed
the design or the specification, and each has a check that failed before the
change.

=====  ==========================================  ========  ====================================  ==============================================
Row    Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ==============================================
V1     A connection-map entry rewritten during     medium    VPI and VCI travel with the frame     In bench run ``spi`` a connection is rewritten
       traffic gave a frame-to-ATM PDU the old               from the ingress's single read, in a  at least three times while its frames pass,
       entry's mode and the new entry's VPI/VCI,             second descriptor word; the F2A       and no PDU may mix the two entries. The
       because the ingress and the segmenter                 queue holds 128 two-word entries.     ``translator`` unit bench checks the second
       read the entry separately.                                                                  descriptor word, the ``desc_queue`` unit bench
                                                                                                   runs two-word entries, and the ``segmenter``
                                                                                                   unit bench takes them with gaps.
V2     A frame cut by a reset while the HDLC       medium    The port owes the closing byte and    In bench run ``close`` a frame stalled under a
       controller held ``frame_out_enb`` low was             sends it when ``enb`` returns.        datapath reset ends once with
       abandoned without ``eop``, so the next                                                      ``frame_out_err``, and the bench fails on a
       ``sop`` arrived inside it.                                                                  ``sop`` inside a frame. The ``frame_tx_port``
                                                                                                   unit bench sends the closing byte after
                                                                                                   ``enb`` returns.
V3     A cell cut short by a new ``soc`` reached   low       The reassembler gives up the PDU of   The ``errors`` test of the ``reassembler``
       the reassembler padded and was appended,              a cell whose end word carries the     unit bench sends cells with the error flag on
       failing its PDU's CRC later.                          error flag.                           their end word. Bench run ``errors`` sends a
                                                                                                   cell cut by a new one and checks the counters
                                                                                                   against the model.
V4     The policer's refresh read connection-map   low       The table arbiter grants nothing      The ``table_arbiter`` unit bench fails on any
       entry 0 before the first sweep cleared it,            until the first sweep has ended.      grant before the first sweep. The four-state
       refreshing bucket 0 from random                                                             check (scripts/xcheck_sim.sh) on the RTL and
       parameters.                                                                                 run22's final netlist found no unknown control
                                                                                                   output in 9,030 samples.
V5     Routed frames with no payload after the     low       Specified: such frames are dropped    Bench run ``translate`` sends six routed
       header left a first-buffer count of 0.                and counted in ``HDR_UNKNOWN``.       frames of their header alone and checks
                                                                                                   ``HDR_UNKNOWN`` against the model. The
                                                                                                   ``translator`` unit bench drops and counts
                                                                                                   such frames.
=====  ==========================================  ========  ====================================  ==============================================

Release 1.1 clock buffer plan
-----------------------------

The sized clock trees of release 1.1 (the specification's clock tree section)
change the clock plan, so the plan was worked through again with concrete
cases: trials at the tree stage and at global route on run22's placement, and
the whole run run24 (runs/clock_power_release11.rst). The fixes of C6 and C7
were tried on copies of run24's routed database, and the fix of C8 on a copy of
trial e26's result; all three then went through run26, a whole clean run of
97e404a (runs/signoff_run26.rst).

=====  ==========================================  ========  ====================================  ==============================================
Row    Failing case                                Severity  Fix                                   Covered by
=====  ==========================================  ========  ====================================  ==============================================
C1     In the tree stage's session a resized       high      The sizing step estimates the nets    Trial F against the first version of the step
       buffer's nets lose their wire estimate: a             of a resized buffer again at once.    (runs/clock_power_release11.rst): the 800 um
       branch of 800 um read 0.13 ns at buf_2                                                      branch now reads 0.87 ns at buf_2 and takes
       where its slew was 0.87 ns, and the step                                                    buf_16.
       chose buf_2.
C2     With every level sized for the leaves'      medium    Branches are sized for 80 ps, the     Trials F and G; run24's check_clocks.
       110 ps, each stage takes about 0.3 ns at              leaves for 110 ps.
       the slow corner and the latest sink
       reaches 3.43 ns against the 3.5 ns limit.
C3     The tree builder's dummy loads, sized for   medium    No dummy loads.                       Trials G and H (skew 0.72 against 0.51 ns).
       a buf_16 tree, hold the core_clk skew at
       0.72 ns after sizing.
C4     Placement leaves a nand4_1 driving 1.65 mm  high      Each driver over 2.5 ns on the        Trial I's global route (+0.090 ns after
       (10 ns of slew on the global route); the              global route gets a buf_8 beside it   repair); run24 and run25 (62 drivers).
       global-route repair stopped at -3.73 ns               before repair.
       on it.
C5     Smaller leaves need about 640 hold          medium    None beyond the flow's hold repair.   run24: hold -0.553 ns before the first routed
       buffers after the tree where the buf_16                                                     round, +0.050 ns before the third.
       tree needed one, and the first routed
       round starts 0.55 ns short of hold.
C6     The routed clock ECO moves leaf drivers to  high      The routed clock balance sizes the    Trial e26, the whole ECO of 813f51e on run24's
       their sinks (135 in run24) and sizes slow             tree again on the extraction of the   routed database: 36 buffers sized up; sign-off's
       leaves up, which lengthens and loads the              clock ECO's result, leaves first,     clock group passed 15 of 15, worst clock pin
       branch nets above them, and nothing sizes             sizing up only (specification,        110.8 ps, skew 0.487 ns
       those again. A flop that the tree builder             "Clock buffer sizes").                (runs/clock_power_release11.rst). run26: clock
       hung on a branch net then misses the                                                        group passed, worst clock pin 110.0 ps.
       clock pin slew limit.
C7     One net (u_core.sweep_index[6]) keeps a     high      Each signal round gives a gate still  Trial e26: round 1 split the net; every later
       Metal2 antenna ratio of 813 against 200               over a ratio a buffer beside it for   antenna check found 0 nets, and sign-off's
       at a nand2_1 input from detailed routing              its net's far loads, so the long      antenna group passed. The ECO took 61 min
       on; the diodes that repair_antennas adds              wire hangs on the buffer's output;    against run24's 168. run26: antenna passed.
       (29 over the ECO's steps) do not mend it,             antenna rounds stop when a round
       and each futile round costs a detailed                mends nothing (specification,
       route.                                                "Routed ECO").
C8     The if_clk input paths carry hold delay     medium    A fourth ECO round mends hold alone,  Trial e26: setup +0.509, hold +0.043 ns; a
       cells for the board's 0 ns input hold,                on sign-off's extraction of the       fourth round at 0.08 ns: hold +0.078, setup
       so setup and hold margin trade on the                 third round's result and with no      +0.156 ns, both limits on input-port paths.
       same paths: more hold repair there costs              repair_timing: each endpoint short    Trial t90, the hold round on e26's result:
       about 2.5 times as much setup. And the                of 0.06 ns gets a dlygate4sd1_1 by    hold +0.061 ns, setup +0.509 ns, 11 delay
       repair rounds' hold repair reads misses               its endpoint, at the first pin back   cells for 15 endpoints, six sign-off groups
       as met: trial e26 ended at +0.043 ns,                 from it with 0.7 ns of setup slack    pass. A round 1 on the same result: its hold
       7 ps short of release 1.0's +0.05 ns.                 (specification, "Routed ECO").        repair read the +0.043 ns endpoint at +0.050
                                                                                                   having changed no cell
                                                                                                   (runs/clock_power_release11.rst). run26:
                                                                                                   15 endpoints, 11 cells; hold +0.061 ns, setup
                                                                                                   +0.497 ns.
=====  ==========================================  ========  ====================================  ==============================================
