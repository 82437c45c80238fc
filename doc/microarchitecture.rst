Southerly-IWF microarchitecture
===============================

This page fixes the words, records and unit boundaries inside ``iwf_core``.
Every unit is written against these tables. The ports and registers seen from
outside are in the interface specification, and the clocking, floorplan and
budgets in the device specification.

Clocks and conventions
----------------------

Everything below runs on ``core_clk`` except the four port units and the write
or read half of each staging FIFO on the port side, which run on ``if_clk``.
Every flop has an asynchronous active-low reset. Handshakes are valid/ready:
a transfer happens on a rising edge where both are high, the source holds its
payload until then, and ``valid`` never depends combinationally on ``ready``.
Request/grant pairs work the same way (``req`` held with its fields until a
cycle with ``gnt`` high).

Bytes are numbered from 0 in arrival order. In every 64-bit word byte 0 is
bits 63:56 and byte 7 is bits 7:0 (big-endian), in the staging FIFOs, the
buffer banks and the header buffers alike.

Staging word
------------

All four staging FIFOs carry the same 72-bit word.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
63:0       data       bytes 0 to 7 of the word
64         start      first word of a frame or cell
65         end        last word of a frame or cell
66         error      frame ends in error (only with ``end``)
70:67      count      valid bytes in the word, 1 to 8, taken from byte 0 upward
71         (zero)     always written 0
=========  =========  ==========================================================

A frame crosses as ``ceil(bytes/8)`` words. A cell crosses as exactly seven
words: word 0 holds the five header bytes (GFC/VPI, VPI/VCI, VCI, VCI/PTI/CLP,
HEC) with ``count`` 5, and words 1 to 6 hold the 48 payload bytes, so cell
payload is word aligned. The HEC byte is ignored on input and sent as 0x00.

Buffers and links
-----------------

There are 1,024 buffers of 64 bytes (eight words). Buffer ``n`` lives in bank
``n[1:0]`` at word address ``{n[9:2], w[2:0]}`` for word ``w``. The link RAM
holds one 32-bit entry per buffer.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
9:0        next       next buffer of the chain (free list: next free buffer)
15:10      offset     first valid byte in this buffer
22:16      count      valid bytes from ``offset`` on, 1 to 64
23         last       this buffer ends its chain
31:24      (zero)     written 0
=========  =========  ==========================================================

A writer fills buffers from byte 0 and writes each entry once the buffer is
closed: ``offset`` 0, ``count`` 64 and ``last`` 0 for a full buffer, the
remaining count and ``last`` 1 for the final one. Only the translator changes
an entry afterwards, and only the first payload buffer's, to skip an old header.
A reader walks a chain through the entries and outputs ``count`` bytes from
``offset`` in each buffer until it has output the descriptor's length. It keeps
walking (and freeing) to the entry with ``last`` set, so buffers that hold only
AAL5 pad and trailer are freed too.

Buffer manager client ports
---------------------------

``buffer_manager`` owns the four banks, the link RAM, the free list and the
quotas. Its clients use the ports below; each port is a group of signals with
the client's prefix (for example ``ing_alloc_req``).

Allocation (clients: ``ing`` frame ingress, ``ras`` reassembler)

==================  ====  ======================================================
Signal              Dir   Meaning
==================  ====  ======================================================
alloc_req           in    request one buffer
alloc_prepend       in    request from the header reserve (see quotas)
alloc_gnt           out   one-cycle answer to a held request
alloc_ok            out   with ``gnt``: a buffer was given
alloc_buf[9:0]      out   with ``gnt`` and ``ok``: the buffer
==================  ====  ======================================================

Free (clients: ``ing``, ``pol`` policer, ``ras``, ``trn`` translator, ``seg``
segmenter, ``egr`` frame egress). A free hands back a whole chain whose entries
are already written, from ``head`` to ``tail`` with ``count`` buffers. The
buffer manager links it behind the free list's tail in one link-RAM write.

==================  ====  ======================================================
Signal              Dir   Meaning
==================  ====  ======================================================
free_req            in    free a chain
free_head[9:0]      in    first buffer
free_tail[9:0]      in    last buffer
free_count[5:0]     in    buffers in the chain, 1 to 27
free_a2f            in    the chain was charged to ATM to frame (else frame to ATM)
free_gnt            out   accepted
==================  ====  ======================================================

Link write (clients: ``ing``, ``ras``, ``trn``)

==================  ====  ======================================================
link_wr_req         in    write one link entry
link_wr_buf[9:0]    in    buffer
link_wr_data[23:0]  in    entry bits 23:0
link_wr_gnt         out   accepted
==================  ====  ======================================================

Link read (clients: ``seg``, ``egr``, and ``ras``, which reads the head
buffer's entry to find the second buffer of a chain of three or more)

==================  ====  ======================================================
link_rd_req         in    read one link entry
link_rd_buf[9:0]    in    buffer
link_rd_gnt         out   accepted
link_rd_valid       out   entry valid, exactly two cycles after ``gnt``
link_rd_data[23:0]  out   entry
==================  ====  ======================================================

Bank access (clients: ``ing``, ``ras``, ``trn`` write; ``seg``, ``egr`` read).
A write stores a whole word. A read answers with ``bank_rvalid`` exactly two
cycles after its grant, from the capture register at the bank's pins.

===================  ====  =====================================================
bank_req             in    access one word
bank_addr[12:0]      in    ``{buffer[9:0], word[2:0]}``
bank_wdata[63:0]     in    data (write clients only)
bank_gnt             out   accepted
bank_rvalid          out   read data valid (read clients only)
bank_rdata[63:0]     out   read data (read clients only)
===================  ====  =====================================================

A read of a word or entry that a write was granted for in an earlier cycle
returns the written value. Writes and reads of one client are performed in
request order. Grants rotate round robin among the clients of each bank; no
client waits more than five grants.

Quotas and the reserve
^^^^^^^^^^^^^^^^^^^^^^

The manager counts the buffers held by each direction (``used_f2a``,
``used_a2f``) and the buffers on the free list (``free_count``). A plain
allocation for direction ``d`` succeeds when ``used_d < QUOTA_d`` and
``free_count > RESERVE``; an allocation with ``alloc_prepend`` succeeds when
``free_count > 0``. ``RESERVE`` is 16 buffers, which covers the header
buffers of the records that can be between the producers and the translator. ``QUOTA_F2A`` and ``QUOTA_A2F`` are registers (reset 464 and 560).
A failed allocation changes nothing and is answered at once.

Free list
^^^^^^^^^

The init sweep links buffers 0 to 1023 in order, with ``head`` 0, ``tail``
1023 and ``free_count`` 1024. Allocation pops ``head``; the manager keeps the
next head prefetched through the link RAM's read port, so a grant needs no
wait except right after a free into an empty or one-entry list. Frees append
at ``tail``.

Records between units
---------------------

Frame record (``frame_ingress`` to ``policer``, then ``policer`` to
``translator`` with the verdict applied). Fields are separate ports named
``rec_<field>`` with ``rec_valid``/``rec_ready``.

=============  =====  ==========================================================
Field          Bits   Meaning
=============  =====  ==========================================================
conn           9      connection
dlci           10     DLCI from the Q.922 address
length         11     frame bytes, the 2-byte address included
head           10     first buffer
second         10     second buffer (don't care with one buffer)
tail           10     last buffer
nbufs          5      payload buffers, 1 to 25
first_count    7      count of the first buffer's entry as written
hdr_buf        10     header buffer, allocated with ``alloc_prepend``
translate      1      connection mode (1 translate, 0 transparent)
hclass         2      0 IPv4, 1 IPv6, 2 SNAP, 3 other
de             1      DE bit of the frame (policer output: after marking)
fecn           1      FECN bit of the frame
cir_inc        10     policer parameters from the connection map
bc             9
be             9
vpi            8      VPI and VCI from the same connection map read, for the
vci            16     cell headers
=============  =====  ==========================================================

The connection map is read once per frame, by ``frame_ingress`` at the header,
and everything the frame needs from the entry travels with it from there. An
SPI rewrite of the entry while the frame is in flight therefore cannot give
it the old mode with the new VPI.

PDU record (``reassembler`` to ``translator``): ``conn``, ``dlci`` (from the
connection map), ``length`` (AAL5 payload bytes from the trailer), ``head``,
``second``, ``tail``, ``nbufs``, ``first_count``, ``hdr_buf``, ``translate``,
``hclass``, ``clp`` (any cell of the PDU had CLP 1) and ``efci`` (EFCI of the
last cell).

Descriptor queue reservation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The producer of a record owns one slot in its direction's descriptor queue and
one header buffer before it hands the record on, so the translator never waits
for either. ``frame_ingress`` reserves a slot (``res_req``/``res_gnt``) and
allocates the header buffer for a translating connection at the end of each
good frame; it waits for both and so holds the frame FIFO, which closes
``frame_in_enb``. The ``reassembler`` does the same at the end of each good PDU
but does not wait: without a slot or a buffer it frees the chain and counts the
PDU in ``A2F_NO_RESOURCE``. A discard by the policer or the translator returns
the slot (``res_release``) and frees the header buffer with the chain.

A slot is counted in SRAM words. The frame-to-ATM queue keeps two words an
entry (``ENTRY_WORDS`` 2), so its 256 words hold 128 frames, and the
ATM-to-frame queue keeps one word an entry and holds 256 PDUs. A reservation
and a release each count one whole entry and every popped word counts one.
``res_ok`` is true while the words reserved, stored and buffered leave room for
one more entry (``used + ENTRY_WORDS <= 256``).

Descriptor formats
^^^^^^^^^^^^^^^^^^

Frame to ATM descriptor (two 32-bit words, pushed in consecutive cycles):

======  =======  ===============================================================
Word    Bits     Field
======  =======  ===============================================================
0       9:0      ``head``
0       20:10    ``length`` (AAL5 payload bytes)
0       29:21    ``conn``
0       30       ``clp``
0       31       ``efci``
1       15:0     ``vci``
1       23:16    ``vpi``
1       31:24    zero
======  =======  ===============================================================

ATM to frame descriptor (32 bits): ``head`` [9:0], ``length`` [20:10] (frame
bytes, address included), bits 31:21 zero.

Header translation
------------------

The translator prepends a header buffer when the new header is not empty, and
changes the first payload buffer's entry to skip the old header
(``offset`` = skip, ``count`` = first_count - skip). The header buffer's entry
is ``next`` = head, ``offset`` 0, ``count`` = header length, ``last`` 0.

Frame to ATM (frame bytes 0 and 1 are the Q.922 address):

============  ===============================  ===================  ====  ====
Mode/class    Frame starts                     New header           hlen  skip
============  ===============================  ===================  ====  ====
transparent   addr                             none                 0     2
IPv4          addr 03 CC                       AA AA 03 00 00 00    8     4
                                               08 00
IPv6          addr 03 8E                       AA AA 03 00 00 00    8     4
                                               86 DD
SNAP          addr 03 00 80                    AA AA 03             3     5
other         anything else                    frame dropped        .     .
============  ===============================  ===================  ====  ====

ATM to frame (PDU payload bytes):

============  ===============================  ===================  ====  ====
Mode/class    PDU starts                       New header           hlen  skip
============  ===============================  ===================  ====  ====
transparent   anything                         addr                 2     0
IPv4          AA AA 03 00 00 00 08 00          addr 03 CC           4     8
IPv6          AA AA 03 00 00 00 86 DD          addr 03 8E           4     8
SNAP          AA AA 03 (other OUI/PID)         addr 03 00 80        5     3
other         anything else                    PDU dropped          .     .
============  ===============================  ===================  ====  ====

The class is read from the first eight bytes of the CPCS-PDU, pad included, so
a PDU shorter than eight bytes is classed partly by its pad. For example, AA AA
03 00 00 00 08 with a zero pad byte is taken as IPv4 and then dropped as too
short (``HDR_UNKNOWN``).

The Q.922 address written towards the frame side is
``{dlci[9:4], C/R 0, EA 0}``, ``{dlci[3:0], FECN, BECN 0, DE, EA 1}`` with DE
from ``clp`` and FECN from ``efci``. Towards the ATM side every cell of the PDU
carries CLP = DE (after policing) and PTI = ``{0, FECN, last}``. The classifying
units compute ``hclass`` from the first payload word as it passes, so the
translator reads no bank.

Translator work for one record: at most one bank write (the header word, unused
bytes zero), two link writes, one descriptor push (two words towards ATM). The
translator takes no new record in the cycle of word 0, so word 1 comes from the
same record. The two record inputs (frame to ATM, ATM to frame) are served
alternately.

Tables
------

Connection map entry (512 x 64, by connection):

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63         valid       connection configured
62         translate   1 translation, 0 transparent
61:54      vpi
53:38      vci         the low nine bits must equal the connection number
37:28      dlci
27:18      cir_inc     bytes credited per policer tick
17:9       bc          committed burst, units of 16 bytes
8:0        be          excess burst, units of 16 bytes
=========  ==========  =====================================================

DLCI index entry (1024 x 16, by DLCI): [15] valid, [8:0] connection, the rest
zero.

Bucket state (512 x 64, by connection): [63] valid, [43:32] ``stamp`` (tick of
the last update), [31:16] committed tokens ``tc`` in bytes, [15:0] excess tokens
``te`` in bytes, the rest zero. An entry with ``valid`` 0 is taken as full
buckets.

Reassembly state (512 x 64, by connection):

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63:62      state       0 idle, 1 collecting, 2 discarding to the last cell
61:52      head        first buffer
51:42      cur         buffer being filled
41:36      cells       cells collected, 1 to 34
35:4       crc         running CRC-32
3          clp         a cell of the PDU had CLP 1
2:1        hclass      from the first cell
0          age         set by the timeout walk, cleared by every cell
=========  ==========  =====================================================

Policer
-------

The policer is the single-rate three-colour marker of RFC 2697 in its
colour-aware form, per connection, with byte tokens. A tick comes every
``PRESCALE+1`` core cycles and advances a 12-bit ``now``. An update of bucket
``i`` first adds ``min(now - stamp, 2047) * cir_inc`` tokens: they fill ``tc``
up to ``bc*16`` and what is left fills ``te`` up to ``be*16``. Then a frame of
``L`` bytes (``length`` of the record, address included) is judged:

===========  ================  =========================  ======================
DE on entry  Condition         Verdict                    Tokens
===========  ================  =========================  ======================
0            ``tc >= L``       pass                       ``tc -= L``
0            else ``te >= L``  pass, DE set               ``te -= L``
1            ``te >= L``       pass (DE stays)            ``te -= L``
any          otherwise         discard                    unchanged
===========  ================  =========================  ======================

A frame's update is a read-modify-write of the bucket state SRAM that ends in
the verdict at most six cycles after the record is accepted. One record is in
the pipeline at a time, so the next frame of a connection reads what the last
one wrote. Between records a refresh walks connections 0 to 511. It reads the
connection map entry and, for a valid entry, applies the same update without a
frame. For an invalid entry it writes the bucket state as the init sweep leaves
it (``valid`` 0, both buckets empty) with the current tick as stamp, and never
uses that entry's sizes. The next update takes such a state as full buckets at
the sizes the entry then carries, so a connection made valid starts full once
the refresh has passed it while invalid; made valid again sooner, it keeps its
tokens, clamped to its new sizes, and is credited as usual. The refresh gives way to a record at every step, and
without records a complete walk takes 7 cycles a connection. With ``PRESCALE``
of 15 or more, 2,048 ticks last 32,768 cycles (64 a connection), so no bucket
goes 2,048 ticks without an update and the 12-bit stamp never wraps unseen.

Reassembly
----------

A cell's connection is its VCI's low nine bits. The cell is dropped and counted
as ``CELL_UNKNOWN`` unless the connection map entry is valid and its VPI and VCI
equal the cell's; an OAM cell (PTI bit 2 set) is dropped and counted as
``CELL_OAM``. Payload words of cell ``k`` of a PDU go to PDU words ``6k`` to
``6k+5``, a new buffer being allocated whenever word ``8b`` is reached. The
last cell (PTI bit 0) checks the CRC-32 residue (0xC704DD7B) and the trailer's
length ``L`` against ``48*cells - 55 <= L <= 48*cells - 8`` and ``L`` not zero.
A PDU that would pass 1,600 payload bytes, or whose allocation fails, is freed,
its connection discards up to the last cell, and it is counted. A walk over the
reassembly state every ``REASM_TIMEOUT`` ticks marks collecting connections
whose age bit is clear and frees those whose age bit is set, so a PDU with no
cell for between one and two walk periods is freed, counted in
``PDU_TIMEOUT``, and its connection discards to its last cell. A cell clears the
age bit.

CRC-32 is the AAL5 one: polynomial 0x04C11DB7, initial value all ones,
most significant bit first, the result complemented.

Segmentation
------------

The segmenter pops both words of a frame to ATM descriptor, takes VPI and VCI
from word 1, walks the chain with byte realignment and sends cells of six payload
words: payload, zero pad, and the trailer (UU 0, CPI 0, length, CRC-32), so
that payload plus pad plus eight is a multiple of 48. It frees each buffer
after its last word is read.

Frame egress
------------

``frame_egress`` pops an ATM to frame descriptor, walks the chain with byte
realignment, writes frame words with ``start``, ``end`` and ``count`` to the
frame-out FIFO, and frees each buffer after reading it.

Reset and abort signals
-----------------------

The reset controller gives every core unit these inputs:

================  ==============================================================
Signal            Meaning
================  ==============================================================
dp_rst_n          datapath reset (asynchronous assert, synchronous release)
sweep_active      the init sweep runs; units hold their SRAM ports idle
abort_frame_in    one-cycle pulse: the frame-in FIFO was flushed
abort_cell_in     the cell-in FIFO was flushed
abort_frame_out   high while the frame-out FIFO's core side is in reset
abort_cell_out    high while the cell-out FIFO's core side is in reset
table_hold        the connection map and DLCI index enables are held low
================  ==============================================================

A reader of a flushed FIFO drops the frame or cell in progress and frees its
buffers. A writer of a flushed FIFO (``frame_egress``, ``segmenter``) drops the
rest of the frame or cell it was writing: ``frame_egress`` frees the rest of its
frame and resumes with the next descriptor, and the segmenter resumes at the
next cell boundary of its PDU. When it reopens, the cell-out port sends abort
cells for a PDU that may be open at the receiver, a cut cell's PDU included,
and for a header that a cut left short, so only that PDU is lost at the
receiver. On ``abort_cell_in`` the reassembler gives up every PDU in progress
(see the reassembler notes below).

Staging FIFO ports
------------------

``stage_fifo #(DEPTH, WIDTH)`` has a write half and a read half, each with its
own clock and reset.

==================  ====  ======================================================
Signal              Dir   Meaning
==================  ====  ======================================================
wr_clk, wr_rst_n    in    writing domain
wr_valid            in    push ``wr_data``
wr_ready            out   not full
wr_data[71:0]       in    staging word
wr_free[4:0]        out   free words as the writer sees them (never more than
                          the truth)
rd_clk, rd_rst_n    in    reading domain
rd_valid            out   not empty
rd_ready            in    pop
rd_data[71:0]       out   word at the head, valid with ``rd_valid``
rd_count[4:0]       out   words held as the reader sees them (never more than
                          the truth)
==================  ====  ======================================================

Storage rows are written through one ``clock_gate`` each. Pointers are Gray
codes stepping through the middle ``2*DEPTH`` codes of the reflected Gray
sequence and cross through ``sync_2ff``. Both halves are reset together by the
reset sequence.

Table ports
-----------

``table_arbiter`` holds the connection map and the DLCI index. Each read client
has ``<c>_cm_req``, ``<c>_cm_addr[8:0]``, ``<c>_cm_gnt``, and the shared
``cm_rdata[63:0]`` valid with ``<c>_cm_rvalid`` two cycles after its grant.
Clients in priority order: ``ing``, ``ras``, ``pol``, ``spi`` (the SPI
client also writes). The DLCI index has ``ing`` and ``spi`` with
``dx_rdata[15:0]`` alike. ``table_hold`` gates both tables' memory enables.

SRAM wrappers and BIST
----------------------

Every SRAM is instantiated through ``sram_1p`` or ``sram_2p``, which put a
capture register on the read data (valid two cycles after the request cycle)
and hold the BIST collar. The BIST controller drives one shared 16-bit bus to
all wrappers and one select per SRAM, and gets back one error bit per SRAM.

=========  ===========================================================
Bits       Meaning
=========  ===========================================================
10:0       address
11         memory enable (only where selected)
12         write
13         read
14         write data bit, or expected bit on a read
15         BIST session active: functional enables are held low
=========  ===========================================================

A unit that owns SRAMs passes ``bist_bus[15:0]`` in and, per SRAM it owns,
one bit of ``bist_sel`` in and ``bist_err`` out, numbered as in the interface
specification's BIST table.

iwf_core hierarchy
------------------

======================  ========================================================
Instance                Module, SRAMs owned
======================  ========================================================
u_reset                 reset_ctrl (resets, sequence, sweep counter, table_hold)
u_frame_rx              frame_rx_port (if_clk)
u_frame_tx              frame_tx_port (if_clk)
u_cell_rx               cell_rx_port (if_clk)
u_cell_tx               cell_tx_port (if_clk)
u_fifo_frame_in         stage_fifo (if to core)
u_fifo_frame_out        stage_fifo (core to if)
u_fifo_cell_in          stage_fifo (if to core)
u_fifo_cell_out         stage_fifo (core to if)
u_ingress               frame_ingress
u_policer               policer, bucket state (6)
u_translator            translator
u_segmenter             segmenter
u_reassembler           reassembler, reassembly state (5)
u_egress                frame_egress
u_desc_f2a, u_desc_a2f  desc_queue, descriptor SRAMs (9, 10)
u_bufmgr                buffer_manager, banks (0 to 3), link RAM (4)
u_tables                table_arbiter, connection map (7), DLCI index (8)
u_spi                   spi_regs
u_mbist                 mbist
======================  ========================================================

Init sweep
----------

``reset_ctrl`` runs the sweep after every chip reset, datapath reset and BIST
session. It drives ``sweep_active`` and ``sweep_index[9:0]`` counting 0 to 1023,
one a cycle, and ``sweep_tables`` (chip reset and BIST only). Every SRAM owner
writes its initial entry at ``sweep_index`` while ``sweep_active`` is high:
link RAM entry ``i`` gets ``next`` ``i+1``; reassembly and bucket state are
written zero for indices under 512; the connection map (under 512) and DLCI
index are written zero when ``sweep_tables`` is high. The descriptor queues are
emptied by their pointers' reset. The buffer manager sets its free list to 0 to
1023 at the end of the sweep.

Rules settled while building the units
--------------------------------------

Frame ingress and translator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A translating frame too short for its class is classed as other: IPv4 and
  IPv6 need 5 bytes and SNAP 6. The translator drops a translating record whose
  length does not exceed the skip (frame to ATM) or is below it (ATM to frame),
  and counts it in ``HDR_UNKNOWN``, so no entry is left with a count of 0.
- ``FRAMES_IN`` counts frames handed to the policer. ``FRAME_ERR`` wins over
  ``FRAME_UNKNOWN``. A frame with no end word is counted in ``FRAME_ERR`` when
  the next start word arrives, and a run of words without a start is counted
  once, at its end word. Words without a start after an abort are dropped
  without a count.
- The lookup checks only the valid bits of the DLCI index and connection map,
  not that the map's DLCI equals the frame's.
- A policer discard frees the payload chain and the header buffer as two
  frees. A translator discard first links the header buffer in front of the
  chain and frees both as one chain of ``nbufs+1`` buffers.
- A transparent ATM-to-frame PDU (skip 0) keeps its first payload entry as
  written.
- The translator holds one record per input.

Policer
^^^^^^^

- ``now`` is sampled two cycles after a record is accepted, and the tokens are
  clamped to the current bucket sizes, which matters when ``bc`` or ``be`` is
  lowered.
- A refresh of an invalid entry is dropped when a record of that connection is
  accepted after the entry was read, because its write would otherwise put the
  bucket back to the starting state behind the record.
- A refresh can overlap a record of another connection. A record that arrives
  in a refresh's write cycle takes the port and the refresh is done again; the
  retried refresh keeps its write cycle, so a record can wait one cycle before
  it is accepted. The six-cycle bound counts from acceptance.

SPI and registers
^^^^^^^^^^^^^^^^^

- ``spi_miso`` changes two to four core cycles after each rising edge of
  ``spi_sck`` rather than on the falling edge, because the synchronizer delay
  would push a falling-edge update past a 40 ns low phase.
- A read word is loaded into the shift register one core cycle after the edge
  that ends the command byte or the word before, and its side effect waits
  until the core sees the rising ``spi_sck`` of its first bit. A counter read
  then subtracts the value returned (which the shift register still holds)
  through one subtractor shared by all 17 counters, and an event in that cycle
  is added. A counter that saturated between the load and the first bit keeps
  0xFFFFFFFF minus the value read. A ``TBL_DATA_LO`` read steps ``TBL_ADDR``
  and starts the next entry's read at its first bit, which leaves the table 31
  SCK periods before the next ``TBL_DATA_HI`` is loaded.
- CTRL bits are set by writing 1 and cleared by the sequence's done pulses; a
  set in the same cycle as a clear wins. ``IRQ_STATUS`` bit 0 sets on either
  done pulse, bit 1 when BIST results become valid, bit 2 on any count of
  counters 1, 2, 4, 5 and 7 to 14 (also when saturated), bit 3 on
  ``PDU_TIMEOUT``. ``irq_n`` follows the status one cycle later.
- One table write and one table read can wait. A ``TBL_DATA_LO`` write while a
  write still waits is ignored (no write and no step).

Tables and BIST
^^^^^^^^^^^^^^^

- The connection map is granted in the order ``ing``, ``ras``, ``pol``,
  ``spi``, except that ``pol`` or ``spi`` goes first once it has seen
  four grants go to others while it waited (``pol`` before ``spi``). Nothing is
  granted while ``table_hold`` or ``sweep_active`` is high.
- BIST groups: each bank alone (20,485 cycles each), the link RAM with the DLCI
  index (10,245), the three 512-entry SRAMs (5,125), and the two descriptor
  SRAMs (2,565). Each group's SRAMs have one depth, so no address aliases. A
  whole session takes 99,890 core cycles, about 1.14 ms.
- If ``bist_run`` falls in mid-session, the bus and selects drop in the next
  cycle and ``result_done`` stays 0.

Buffer manager
^^^^^^^^^^^^^^

The protocol was model-checked in Murphi before the RTL was written, with four
buffers, quotas of two per direction, a reserve of one, two interleaved
connections and chains of up to two buffers plus a header (414,726 states). A
second model follows the link-RAM pipeline cycle by cycle. What the models
found became these rules, each with a directed case in the unit bench:

- A client's free is not granted while that client's ``link_wr_req`` is high,
  so every entry of a chain is written before the chain is freed. Otherwise a
  chain freed in the cycle of its own last link write loses a buffer.
- A refused allocation is answered in the same cycle, and the reassembler drops
  the PDU rather than wait (review R3).
- From a free list of two, the next head would be the tail, whose entry may be
  written in that cycle; the manager then does not read, and a background
  prefetch fetches the next head in the following cycle. The prefetch runs
  whenever two or more buffers are free and the next head is unknown.
- A free into a list that is empty after this cycle does not write the stale
  tail's entry, which may already belong to a client.

Other rules: at most one allocation every two cycles, round robin between
``ing`` and ``ras``, always the head of the free list; nothing is granted after
reset until a sweep has run, nor during a sweep; frees and link writes share
link-RAM port A in one round robin, link reads and the prefetch share port B
with the prefetch first; the link RAM never reads and writes one address in one
cycle; every allocation adds one to its direction's used count and every free
subtracts its count; ``ras`` and ``egr`` always free towards ATM to frame, the
others by ``free_a2f``. Bank grants are combinational from the requests and the
macro is accessed in the grant cycle.

The models leave out cells, CRC, offsets, bank timing and the descriptor
queues, fold the policer into the translator, and check liveness as "a path
exists", so they cannot show what the quotas and the reserve protect.

Readers, segmenter and reassembler
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The descriptor queues pop first-word-fall-through from a two-entry output
  buffer. A push takes the SRAM port, so reads happen in cycles without a push
  and a push shows at the pop side about four cycles later.
- ``chain_reader`` frees a descriptor's whole chain in one request once its
  last bank read is granted. The stream ends at the entry marked last even if
  the length is not reached. It keeps up to four reads in flight and takes 20
  cycles for a 66-byte, two-buffer job.
- The segmenter overlaps the next descriptor's chain walk with the current PDU's
  cells. It pops word 0 together with the chain reader's job and word 1 as soon
  as it is shown, and sends header bytes 5 to 7 of cell word 0 as zero. A flush
  drops the rest of a cell only if its first word was already accepted.
- ``frame_egress`` reads and discards the rest of a cut frame, so its chain is
  freed by the normal path.
- The reassembler handles one cell at a time (about 22 cycles). An unknown VC is
  reported before OAM. Every good PDU takes a header buffer, transparent ones
  too, because ATM to frame always adds the address. The header buffer is
  taken before the descriptor slot, and a refused slot frees it as a one-buffer
  chain. CRC is checked before length; ``L`` over 1,600 and a non-last cell
  after 33 cells count as ``PDU_LEN_ERR``. A cut cell is not counted, and its
  connection discards to its last cell, so a cut cell marked last ends its PDU.
- ``abort_cell_in`` outside the sweep runs the state walk as a purge, from entry
  0 and ahead of every cell start. Each collecting entry's chain is freed as the
  timeout walk frees it, without a count, and every entry that is not idle is
  written idle. The purge takes 5 cycles an entry (2,560 for an idle table) plus
  the frees' grants. It starts from the idle state, so the cell in progress at
  the pulse finishes first, and a timeout walk that falls due meanwhile is
  dropped, which keeps every PDU's timeout between one and two periods. The
  pulse of a datapath reset or BIST comes with the sweep and is ignored, since
  the sweep clears the state.
  ``REASM_TIMEOUT`` of 0 turns the walk off. ``first_count`` is 48 for a
  one-cell PDU and 64 otherwise.
- Every SRAM wrapper is reset by ``mem_rst_n`` (the chip reset) alone, so BIST
  works while the datapath is held in reset.

Ports and reset sequence
^^^^^^^^^^^^^^^^^^^^^^^^

- ``frame_in_enb`` is high while at least six words fit, counting the port's own
  held word, because with short frames every byte in flight can need a word and
  up to six bytes can arrive after the decision.
- Bytes without ``sop`` cross as a frame whose first word has no start, ending
  at ``eop``, so the ingress counts ``FRAME_ERR``. A frame cut by a new ``sop``
  is closed with end and error set. A frame that found no room is dropped to its
  ``eop``.
- ``frame_tx_port`` starts a frame only when its first two words (or its only
  word) are in the FIFO, so a frame never stalls after its first byte for lack
  of data. A stray word without start at the head is discarded.
- A cell cut by a new ``soc`` after its header word is completed with padding
  words, the last with end and error set; the reassembler gives up its PDU. The
  cutting cell is accepted only if the FIFO has room for the padding and a whole
  cell. A cut before the fifth byte writes nothing. Each malformed cell toggles
  ``cell_err_toggle`` once.
- ``cell_tx_port`` pops each word with its first byte and sends from a local
  register, which gives the segmenter about eight core cycles to refill a slot
  at line rate. Selected and enabled with no cell ready, it drives 0x00 with
  ``soc`` low.
- ``cell_rx_port`` keeps a promise flag, set when it answers a poll of its
  address with clav high and cleared when a cell starts or a low answer has
  been on the bus for an edge. While closing, a ``soc`` with the promise held
  starts a cell, and the port reports closed only with no cell in flight, no
  promise held and every word and pad word pushed. The stall timer restarts
  only on progress, and ``PORT_TIMEOUT`` also ends an unused promise.
- ``cell_tx_port`` records the header of the last user cell it sent and whether
  that cell left its PDU open. A port that closes with a PDU open owes an abort
  cell, whose seven words it makes itself, ahead of the FIFO's cells.
- Selection, the poll answers (``clav``, ``clav_oe``), ``cell_tx_port``'s output
  enable, the open-PDU record and the ``PHY_ADDR`` and ``PORT_TIMEOUT``
  crossings are reset by ``if_chip_rst_n``, the interface domain's synchronizer
  of ``rst_n`` alone, so an interface reset leaves them as the ATM layer last
  saw them. The two registers cross through ``sync_word``: every bit through
  ``sync_2ff``, and a new word is taken once two consecutive samples agree.
- A stalled outgoing frame being closed gets a last byte of 0x00 with ``eop``
  and ``err``. If ``frame_out_enb`` is low at the cut, the port keeps the byte
  owed, through an interface reset too, and sends it as soon as ``enb`` returns
  and the port is out of reset, before any new frame.
- Software requests are levels taken once and re-armed when they fall or in the
  cycle after their own done pulse, so a CTRL bit set again in its done cycle
  runs a second sequence. Requests
  present together share one sequence, and a different one that arrives during
  a sequence runs afterwards. ``abort_frame_in`` and ``abort_cell_in`` pulse
  together once per software sequence, after the FIFOs are released, and never
  after a chip reset. The writers' ``abort_frame_out`` and ``abort_cell_out``
  are high for as long as the FIFOs' core sides are in reset instead. The
  segmenter and the frame egress then stall, and their write buffers drop the
  rest of a cell or frame whose start went into the FIFO before the reset. A
  pulse after the release came too late (bench run ``close``, its backed-up
  interface reset): in the cycles between the release and the pulse the
  segmenter had already handed the FIFO the head of a cell whose rest the pulse
  then dropped.
  ``seq_busy`` is the inverse of ``ports_open``.
- The close step lasts at least 16 core cycles and then waits for all four
  ports, however long a frame in flight takes. Each port cuts a transfer
  stalled for ``PORT_TIMEOUT`` cycles, so only a frame that never ends holds
  the sequence, and ``rst_n`` still resets the chip then.
- From chip reset release to ``ports_open`` takes 1,030 core cycles.

Measured line-rate margins at ``STAGE_DEPTH`` 8: a cell still takes exactly 53
interface cycles each way when the reassembler takes up to four core cycles to
read a word after ``rd_valid``, and when the segmenter takes up to eight core
cycles to refill a freed slot.
