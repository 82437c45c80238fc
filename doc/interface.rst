Southerly-IWF interface specification
=====================================

Southerly-IWF sits between a multichannel HDLC controller (frame side) and an
ATM layer device (cell side). Both neighbours share the 50 MHz board clock
``if_clk`` with the device. This page gives everything that can be seen at the
pins and through the registers: enough to write a testbench from.

Pins
----

=====================  ===  ========  ===========================================
Pin                    Dir  Clock     Function
=====================  ===  ========  ===========================================
core_clk               in   .         87.5 MHz core clock
if_clk                 in   .         50 MHz interface clock; 25 MHz scan clock
rst_n                  in   async     chip reset, active low
frame_in_data[7:0]     in   if_clk    frame byte from the HDLC controller
frame_in_sop           in   if_clk    first byte of a frame
frame_in_eop           in   if_clk    last byte of a frame
frame_in_err           in   if_clk    with ``eop``: the frame is bad
frame_in_val           in   if_clk    the byte is valid
frame_in_enb           out  if_clk    the device can take bytes
frame_out_data[7:0]    out  if_clk    frame byte to the HDLC controller
frame_out_sop          out  if_clk    first byte of a frame
frame_out_eop          out  if_clk    last byte of a frame
frame_out_err          out  if_clk    with ``eop``: the frame was cut
frame_out_val          out  if_clk    the byte is valid
frame_out_enb          in   if_clk    the controller can take bytes
cell_in_data[7:0]      in   if_clk    UTOPIA Tx data (ATM layer to device)
cell_in_soc            in   if_clk    start of cell
cell_in_enb_n          in   if_clk    transfer enable, active low
cell_in_addr[4:0]      in   if_clk    PHY address for polling and selection
cell_in_clav           out  if_clk    cell space available (tri-state)
cell_out_data[7:0]     out  if_clk    UTOPIA Rx data (device to ATM layer, tri-state)
cell_out_soc           out  if_clk    start of cell (tri-state)
cell_out_clav          out  if_clk    cell available (tri-state)
cell_out_enb_n         in   if_clk    transfer enable, active low
cell_out_addr[4:0]     in   if_clk    PHY address for polling and selection
spi_sck                in   async     SPI clock, mode 0, at most 12.5 MHz
spi_cs_n               in   async     SPI chip select, active low
spi_mosi               in   async     SPI data in
spi_miso               out  async     SPI data out (tri-state, driven while selected)
irq_n                  out  async     interrupt, open drain, active low
test_mode              in   static    0 in operation
scan_en                in   static    0 in operation
=====================  ===  ========  ===========================================

In test mode ``frame_in_data[7:0]`` are the scan inputs and
``frame_out_data[7:0]`` the scan outputs.

Frame ports
-----------

The frame ports follow POS-PHY Level 2 in a single-channel form with one byte a
cycle. All signals are sampled and driven on the rising edge of ``if_clk``.

**frame_in** (controller to device). A byte is taken on every edge with
``frame_in_val`` high. ``frame_in_sop`` marks byte 0 and ``frame_in_eop`` the
last byte; ``frame_in_err`` with ``eop`` marks a frame that the device drops.
The device drives ``frame_in_enb`` high when it can take at least eight more
bytes. After ``frame_in_enb`` falls, the controller may send at most four more
bytes, counted from the byte at the first edge at which ``enb`` is low, and the
device keeps them. Frames longer than 1,600 bytes, shorter than 4 bytes, or
starting without ``sop`` are dropped and counted in ``FRAME_ERR``.

**frame_out** (device to controller). The device sends one byte on every edge
with ``frame_out_val`` high. A byte taken at edge k was started because the
device sampled ``frame_out_enb`` high at edge k-2. When ``enb`` is first
sampled low at edge j, at most two more bytes are taken, at edges j and j+1,
so the controller must deassert ``enb`` while it still has room for two bytes.
Frames are sent whole, one after another, with no other gaps than those
``enb`` causes and the wait for an interface reset to end before a closing byte
(Resets). ``frame_out_err`` is set only with the ``eop`` of a frame that
a reset cut short.

Cell ports
----------

The cell ports are the PHY side of UTOPIA Level 2 with 8-bit data and 53-byte
cells (four header bytes, a HEC byte, 48 payload bytes). The device answers one
PHY address, the register ``PHY_ADDR``; address 31 is the null address and
never matches. The device drives ``cell_in_clav``, ``cell_out_clav``,
``cell_out_data`` and ``cell_out_soc`` only while it is addressed or selected,
and leaves them high impedance otherwise. An interface reset is internal to the
device, so the ports keep their selection through it and go on answering polls.
While the ports are closed, every poll of ``PHY_ADDR`` is answered with clav
driven low.

**cell_in** (UTOPIA Tx, ATM layer to device).

- Polling: when ``cell_in_addr`` equals ``PHY_ADDR`` at an edge, the device
  drives ``cell_in_clav`` in the next cycle: high when it can take a whole cell
  (during a transfer, a whole cell after the current one, as in UTOPIA Level 2).
- Selection: the address sampled on the last edge with ``cell_in_enb_n`` high
  selects the PHY for the next transfer.
- Transfer: while selected, every edge with ``cell_in_enb_n`` low takes one byte;
  ``cell_in_soc`` marks byte 0. A cell that is cut by a new ``soc`` is dropped
  and counted in ``CELL_ERR``. Bytes that arrive outside a cell without ``soc``
  are dropped up to the next ``soc`` and counted once in ``CELL_ERR``, however
  many there are.
- Back to back: when ``cell_in_clav`` was high for the next cell, the ATM layer
  may start it on the edge after the last byte of the current one.

**cell_out** (UTOPIA Rx, device to ATM layer).

- Polling: as for cell_in; ``cell_out_clav`` is high when a whole cell is
  ready beyond the one in transfer.
- Selection: the address sampled on the last edge with ``cell_out_enb_n`` high
  selects the device.
- Transfer: the device drives byte 0 with ``cell_out_soc`` in the cycle after
  the first edge where it samples ``cell_out_enb_n`` low with a whole cell
  ready, and one byte after each further edge with ``enb_n`` low. ``enb_n``
  high in mid-cell pauses the transfer. Enabled with no cell ready, the device
  drives 0x00 with ``soc`` low.
- Next cell: with ``enb_n`` raised between cells, a cell starts only after
  ``cell_out_clav`` showed one, because the ATM layer enables the device again
  only then. With ``enb_n`` kept low after a cell, the next cell starts as soon
  as it is ready, even after a poll that answered 0, and the ATM layer sees it
  by ``cell_out_soc`` (UTOPIA Level 2 allows this).
- Cut cell: of a cell that a closing port cuts, the ATM layer receives the
  bytes sent before the cut and then, whenever it enables the device, 0x00
  bytes with ``soc`` low until the next cell starts. It either fills the cell
  out with those bytes or drops it at the next ``soc``.
- After a reset: when the ports reopen, AAL5 abort cells (ITU-T I.363.5) go
  out before any other cell. Each carries a header with PTI bit 0 set, HEC
  0x00 and 48 zero bytes, so its CPCS-PDU length field is 0. One goes on the
  VC of a PDU that may be open at the ATM layer: a PDU whose first cells had
  left and whose last cell had not, or the PDU of a cut cell, last or not,
  since the ATM layer may have filled that cell out or dropped it. When the cut
  fell within a cell's four header bytes, one more goes on the header that the
  bytes sent and 0x00 bytes make, which can name another VC. Abort cells are
  polled, selected and sent like any other cell, and ``CELLS_OUT`` does not
  count them.

ATM cells leave with GFC 0, the connection's VPI and VCI, PTI ``{0, EFCI,
last}``, CLP from the frame's DE bit, and HEC 0x00.

SPI register port
-----------------

SPI is mode 0 (data sampled on the rising edge of ``spi_sck``, changed on the
falling edge), most significant bit first. The pins are sampled by the core
clock through synchronizers, so ``spi_sck`` must stay high and low for at least
40 ns each, and ``spi_cs_n`` high for at least 80 ns between transactions.

A transaction is a command byte and then data words of 32 bits:

- command bit 7: 1 read, 0 write; bits 6:0 register address;
- the first data word goes to (or comes from) that address; each further word
  in the same transaction goes to the next address, except at ``TBL_DATA_HI``
  and ``TBL_DATA_LO``, which alternate so a burst streams table entries.

A write takes effect only for whole 32-bit words. When ``spi_cs_n`` rises
inside the command byte or inside a data word, that byte or word writes
nothing.

``spi_cs_n`` must fall at least 40 ns before the first rising edge of
``spi_sck`` and rise at least 40 ns after the last rising edge. ``spi_miso``
is driven while ``spi_cs_n`` is low and changes 23 to 46 ns after each rising
edge of ``spi_sck`` (two to four core cycles of synchronizer delay), so it is
stable at the next rising edge. On a read the first data bit appears within
46 ns of the rising edge that ends the command byte. Each read word is loaded
for shifting out as soon as the one before it ends, but it counts as read only
when the master clocks its first bit: the core applies its side effect 23 to
34 ns after that rising edge of ``spi_sck``. A clear-on-read counter then drops
by the value read, so events counted in the meantime stay counted, and a read
of ``TBL_DATA_LO`` steps ``TBL_ADDR``. A word whose first bit is never clocked
is not read.
Unused addresses read 0 and ignore writes, and the address of a burst wraps
from 0x7F to 0x00.

Registers
^^^^^^^^^

=======  ===============  ====  ======  ========================================
Addr     Name             Type  Reset   Contents
=======  ===============  ====  ======  ========================================
0x00     ID               RO    .       0x5157_0100
0x01     CTRL             RW    0       [0] interface reset request, [1]
                                        datapath reset request (both clear
                                        themselves when the sequence ends), [2]
                                        BIST start (clears when BIST ends).
                                        Writing 1 sets a bit and writing 0 does
                                        nothing. A request written again while
                                        its bit is still set is absorbed and
                                        runs once. A bit written in the cycle
                                        its sequence ends stays set and runs
                                        the sequence again. A different
                                        request written during a sequence runs
                                        after it.
0x02     STATUS           RO    .       [0] ready (ports open), [1] reset
                                        sequence busy, [2] init sweep busy,
                                        [3] BIST busy, [4] BIST done, [5] BIST
                                        fail, [6] table access waiting
0x03     PHY_ADDR         RW    31      [4:0] UTOPIA PHY address of both
                                        ports. It may be written while the
                                        ports are open, and each port takes
                                        the new address whole.
0x04     IRQ_STATUS       W1C   0       [0] reset done (CTRL bits 0 and 1),
                                        [1] BIST done, [2] a drop counter
                                        changed, [3] PDU timeout
0x05     IRQ_MASK         RW    0       same bits, 1 enables the interrupt
0x06     PRESCALE         RW    255     [15:0] policer tick every PRESCALE+1
                                        core cycles; values under 15 act as 15
0x07     REASM_TIMEOUT    RW    0xFFFF  [15:0] reassembly walk period in ticks
0x08     QUOTA_F2A        RW    464     [10:0] buffers for frame to ATM. A
                                        frame takes one for every 64 bytes (25
                                        at 1,600 bytes). A frame that needs
                                        more than the quota waits, with
                                        ``frame_in_enb`` low, until the quota
                                        is raised.
0x09     QUOTA_A2F        RW    560     [10:0] buffers for ATM to frame
0x0A     FREE_COUNT       RO    .       [10:0] buffers on the free list
0x0B     PORT_TIMEOUT     RW    4096    [15:0] if_clk cycles a closing port
                                        waits on a stalled transfer
0x10     TBL_SEL          RW    0       [1:0] 0 connection map, 1 DLCI index
0x11     TBL_ADDR         RW    0       [9:0] entry; a write starts a read
                                        of that entry into the holding
                                        register. The connection map uses bits
                                        8:0 and ignores bit 9, so addresses
                                        512 to 1023 select entries 0 to 511.
0x12     TBL_DATA_HI      RW    .       bits 63:32 of the entry (DLCI index:
                                        zero)
0x13     TBL_DATA_LO      RW    .       bits 31:0; a write stores HI:LO into
                                        the entry, a read returns the holding
                                        register; either then steps TBL_ADDR
                                        and reads the next entry
0x20+n   counters         RC    0       32-bit event counters, cleared on read,
                                        saturating (table below)
0x40     BIST_RESULT      RO    0       [10:0] failed SRAMs, [16] done
0x41+n   BIST_FAIL_ADDR   RO    0       [10:0] first failing address of SRAM n
=======  ===============  ====  ======  ========================================

Software keeps ``QUOTA_F2A + QUOTA_A2F`` at 1,024 or less. With a larger sum,
ATM to frame can take the buffers that frame to ATM needs while the controller
holds ``frame_out_enb`` low, and ``frame_in_enb`` then stays low.

Counters (0x20 onwards): 0 FRAMES_IN, 1 FRAME_ERR, 2 FRAME_UNKNOWN (no DLCI or
connection), 3 POLICE_MARKED, 4 POLICE_DISCARD, 5 HDR_UNKNOWN, 6 CELLS_IN, 7
CELL_ERR, 8 CELL_UNKNOWN, 9 CELL_OAM, 10 PDU_CRC_ERR, 11 PDU_LEN_ERR, 12
PDU_NO_BUFFER, 13 PDU_TIMEOUT, 14 A2F_NO_RESOURCE, 15 FRAMES_OUT, 16 CELLS_OUT.

``CELLS_IN`` counts every cell whose header word reaches the core, including a
cell that the port then cuts short (that cell is also counted in ``CELL_ERR``,
and its PDU is given up without a ``PDU_CRC_ERR`` or ``PDU_LEN_ERR`` count).
The connection then drops its cells up to the PDU's last cell, and a cut cell
marked last ends its PDU, so nothing further is dropped. A cell cut before its
fifth byte is counted only in ``CELL_ERR``. ``FRAMES_IN`` counts frames handed
to the policer, so it excludes the frames counted in ``FRAME_ERR`` and
``FRAME_UNKNOWN``. ``FRAMES_OUT`` and ``CELLS_OUT`` count a frame or cell as its
last word enters the staging FIFO, so they include those that a flush by a
reset then loses.

A translating connection needs payload after the header it replaces: a frame
of class IPv4 or IPv6 shorter than 5 bytes, or SNAP shorter than 6, is dropped
and counted in ``HDR_UNKNOWN``. A PDU of exactly its LLC header becomes a frame
of the new header alone.

SRAM numbers for BIST: 0 to 3 banks, 4 link RAM, 5 reassembly state, 6 bucket
state, 7 connection map, 8 DLCI index, 9 frame to ATM descriptors, 10 ATM to
frame descriptors.

A BIST session takes exactly 99,890 core cycles (about 1.14 ms). It starts when
the datapath reset sequence has closed the ports, so BIST done (``IRQ_STATUS``
bit 1) is set no sooner than 99,890 core cycles after the ``CTRL`` write, and
later only by the time the traffic in flight takes to finish.

A PDU that gets no cell for between one and two walk periods
(``REASM_TIMEOUT`` ticks) is freed and counted in ``PDU_TIMEOUT``. A walk can
reach a connection later than the walk after it, so the free can come up to one
walk's length short of a full period.

Where requests meet
-------------------

=============================================  =================================
Case                                           Outcome
=============================================  =================================
SPI write of a connection map or DLCI index    Each access is atomic. A frame or
entry while traffic uses it                    cell sees the whole old or the
                                               whole new entry; which one is
                                               free. A connection should be
                                               made invalid before it is
                                               changed.
Allocation and free in one cycle               Both happen; a buffer freed in a
                                               cycle can be allocated from the
                                               next cycle on. The free list
                                               never holds a buffer twice.
Two units at one bank in one cycle             Round robin; each waits at most
                                               five grants. Order between units
                                               is free.
Refresh and frame on one bucket                The frame goes first; the
                                               refresh of that bucket follows
                                               and adds the ticks since the
                                               frame. The verdict is within six
                                               cycles either way.
BIST requested during traffic                  The request waits for the
                                               datapath reset sequence (ports
                                               close after the transfer in
                                               flight), then runs. Traffic
                                               offered meanwhile is held off
                                               by ``frame_in_enb`` and
                                               ``cell_in_clav``. After BIST the
                                               init sweep runs and every table
                                               must be loaded again.
SPI table access during a reset or BIST        Waits until the sweep ends; the
                                               registers stay readable. One
                                               write waits; a further
                                               ``TBL_DATA_LO`` write while it
                                               waits is ignored (no write and
                                               no step of ``TBL_ADDR``).
=============================================  =================================

Resets
------

=================  =============================================================
Reset              Effect
=================  =============================================================
``rst_n`` low      Everything. Must be low for at least 100 ns. After release:
                   init sweep (clears the DLCI index, connection map, reassembly
                   state and bucket state, builds the free list), then the ports
                   open. STATUS.ready rises at most 1,200 core cycles after
                   release.
interface reset    The ``if_clk`` domain and both halves of the four staging
                   FIFOs. Registers, tables and buffers stay. Frames and cells
                   in the FIFOs are lost and the units that read or write them
                   abort the frame or cell in progress. The reassembler gives
                   up every PDU in progress, without a count.
datapath reset     The core datapath and both halves of the four staging FIFOs,
                   then the sweep (without the DLCI index and connection map).
                   SPI slave, registers and tables stay; all buffers are freed.
=================  =============================================================

A software reset runs as a sequence. The ports close first: a frame or cell in
flight finishes, a cell that ``cell_in_clav`` promised for back to back is
taken whole too, an incoming frame that cannot be stored is taken and dropped,
and a transfer stalled for ``PORT_TIMEOUT`` cycles is cut. A cut outgoing frame
ends with a byte 0x00 carrying ``frame_out_eop`` and ``frame_out_err``. When
the controller is holding ``frame_out_enb`` low at the cut, that byte goes out
as soon as ``enb`` returns, but not before the frame-out port has left an
interface reset, and before any new frame. While closed,
``frame_in_enb`` and ``cell_in_clav`` are low and no cell or frame starts
outward. Then the chosen domain and all FIFOs are held in reset for 16 core
cycles, released through each domain's synchronizer, the sweep runs for a
datapath reset, and the ports reopen. After reopening, the frame-in port
ignores bytes until the next ``sop``. The first transfer accepted after any
reset is taken normally.

A reset costs the frames and cells in the FIFOs and the frame or PDU that was
being built from them. Nothing offered after the sequence has ended is lost:

- On ``cell_out``, a PDU whose first cells had left, and a header that a cut
  left short, are ended by abort cells (cell ports). After an interface reset
  the segmenter resumes that PDU at its next cell, and those cells reach the
  ATM receiver as a PDU that fails its CRC.
- On ``cell_in``, an interface reset gives up every PDU in reassembly, and the
  first cell of a connection after the reset starts a new PDU. The rest of a
  PDU that the ATM layer was sending then arrives as a PDU of its own and is
  counted in ``PDU_CRC_ERR`` or ``PDU_LEN_ERR``. Giving the PDUs up takes about
  2,560 core cycles, and cells offered meanwhile wait in the FIFO, held off by
  ``cell_in_clav``. A datapath reset frees every buffer, and its sweep clears
  the reassembly state.

Interrupt
---------

``irq_n`` is driven low while ``IRQ_STATUS & IRQ_MASK`` is not zero, and is left
high impedance otherwise (open drain).

Test mode
---------

With ``test_mode`` high the core clock tree is taken from ``if_clk``, every
domain's reset comes straight from ``rst_n``, the software resets are held off,
and the scan chains are shifted with ``scan_en`` high.
