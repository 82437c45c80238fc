#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected vectors into tests/cases/."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iwf_model as m

COMMAND = "python3 model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Stimulus and expectation flags, one 16-bit entry a byte
SOP = 1 << 8
EOP = 1 << 9
ERR = 1 << 10
SOC = 1 << 8
CELL_START = 1 << 9
OTHER_PHY = 1 << 10
LAST_CELL = 1 << 9
HOLD = 1 << 11
MUST = 1 << 11

# Layout of the counts file
SIZE_WORDS = 6
COUNTER_BASE = 6
PARAM_BASE = 24
COUNT_WORDS = 128
DONT_CARE = 0xFFFFFFFF
BACKLOG_COUNTERS = 8

CORE_NS = 11.428
IF_NS = 20.0


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.device = m.Device()
        self.tables = []
        self.frames_in = []
        self.cells_in = []
        self.frames_out = []
        self.cells_out = []
        self.cells_alt = []
        self.counters = None
        self.params = {}
        self.ticks = 1000.0

    # Configuration
    def connect(self, number, vpi, vci_high, dlci, **fields):
        vci = vci_high << 9 | number
        connection = m.Connection(vpi=vpi, vci=vci, dlci=dlci, **fields)
        self.device.add_connection(number, connection)
        return connection

    def freeze_tables(self):
        self.tables = self.device.table_words()

    # Frame to ATM
    def frame(self, data, gap=0, hold=False, err=False, sop=True, now=None, must=True,
              hold_at=None, expect=True):
        """Sends one frame; hold_at puts the hold on a byte inside the frame.

        Without a given tick the policer sees time pass at one byte per interface cycle
        and the reset prescaler, the least that the frame itself takes.
        """
        self.ticks += len(data) * IF_NS / CORE_NS / 256
        if now is None:
            now = int(self.ticks)
        for index, byte in enumerate(data):
            entry = byte
            if index == 0 and sop:
                entry |= SOP
            if index == len(data) - 1:
                entry |= EOP | (ERR if err else 0)
            if index == 0:
                entry |= min(gap, 15) << 12
                if hold:
                    entry |= HOLD
            if hold_at is not None and index == hold_at:
                entry |= HOLD
            self.frames_in.append(entry)
        cells = self.device.frame_in(bytes(data), now=now, err=err, sop=sop)
        if expect:
            self.expect_cells(cells, must)
        return cells

    def expect_cells(self, cells, must=True, alt=None):
        for index, cell in enumerate(cells):
            for offset, byte in enumerate(cell):
                entry = byte
                if offset == 0:
                    entry |= SOC
                    if index == len(cells) - 1:
                        entry |= LAST_CELL
                    if index == 0 and must:
                        entry |= MUST
                self.cells_out.append(entry)

    def expect_alt(self, cells):
        for index, cell in enumerate(cells):
            for offset, byte in enumerate(cell):
                entry = byte
                if offset == 0:
                    entry |= SOC
                    if index == len(cells) - 1:
                        entry |= LAST_CELL
                self.cells_alt.append(entry)

    # ATM to frame
    def cell(self, data, gap=0, hold=False, soc=True, other_phy=False, pauses=None, must=True,
             model=True):
        for index, byte in enumerate(data):
            entry = byte
            if index == 0:
                entry |= CELL_START | min(gap, 15) << 12
                if soc:
                    entry |= SOC
                if other_phy:
                    entry |= OTHER_PHY
                if hold:
                    entry |= HOLD
            elif pauses and index in pauses:
                entry |= min(pauses[index], 15) << 12
            self.cells_in.append(entry)
        if not model or other_phy:
            return None
        if not soc:
            self.device.cell_error()
            return None
        if len(data) != 53:
            self.device.cell_error(bytes(data))
            return None
        frame = self.device.cell_in(bytes(data))
        if frame is not None:
            self.expect_frame(frame, must)
        return frame

    def expect_frame(self, frame, must=True):
        for index, byte in enumerate(frame):
            entry = byte
            if index == 0:
                entry |= SOP | (MUST if must else 0)
            if index == len(frame) - 1:
                entry |= EOP
            self.frames_out.append(entry)

    def pdu(self, connection, payload, clp=0, efci=0, gap=0, hold=False, must=True, **options):
        cells = m.segment(payload, connection.vpi, connection.vci, clp=clp, efci=efci, **options)
        frame = None
        for index, cell in enumerate(cells):
            result = self.cell(cell, gap=gap if index == 0 else 0, hold=hold and index == 0, must=must)
            if result is not None:
                frame = result
        return frame

    def loose_pdu(self, connection, payload, hold=False):
        """A PDU that a reset may cut: its frame may or may not leave, and the model is not told."""
        for index, cell in enumerate(m.segment(payload, connection.vpi, connection.vci)):
            self.cell(cell, hold=hold and index == 0, model=False)
        self.expect_frame(m.pdu_to_frame(payload, connection.dlci, connection.translate, 0, 0), must=False)

    # Output
    def snapshot_counters(self):
        self.counters = list(self.device.counters)

    def write(self):
        os.makedirs(CASES, exist_ok=True)
        header = "// Generated by %s from model/iwf_model.py; do not edit\n" % COMMAND

        def dump(suffix, width, words):
            path = os.path.join(CASES, "%s_%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write("%0*x\n" % (width, word))

        dump("tables", 20, [table << 76 | address << 64 | data for table, address, data in self.tables])
        dump("frames_in", 4, self.frames_in)
        dump("cells_in", 4, self.cells_in)
        dump("frames_out", 4, self.frames_out)
        dump("cells_out", 4, self.cells_out)
        dump("cells_alt", 4, self.cells_alt)
        counts = [0] * COUNT_WORDS
        sizes = [len(self.tables), len(self.frames_in), len(self.cells_in),
                 len(self.frames_out), len(self.cells_out), len(self.cells_alt)]
        counts[0:SIZE_WORDS] = sizes
        counters = self.counters if self.counters is not None else self.device.counters
        for number, value in enumerate(counters):
            counts[COUNTER_BASE + number] = value
        for number, value in self.params.items():
            counts[PARAM_BASE + number] = value & 0xFFFFFFFF
        dump("counts", 8, counts)


def payload_bytes(generator, length):
    return bytes(generator.randrange(256) for _ in range(length))


def ip_frame(generator, dlci, length, hclass=m.IPV4, fecn=0, de=0):
    """A routed frame of exactly length bytes, address included."""
    address = m.q922_address(dlci, fecn=fecn, de=de)
    if hclass == m.IPV4:
        head = bytes([0x03, 0xCC])
    elif hclass == m.IPV6:
        head = bytes([0x03, 0x8E])
    elif hclass == m.SNAP:
        head = bytes([0x03, 0x00, 0x80])
    else:
        head = bytes([0x03, 0x81])
    body = address + head
    return (body + payload_bytes(generator, max(0, length - len(body))))[:max(length, len(body))]


def plain_frame(generator, dlci, length, fecn=0, de=0):
    return m.q922_address(dlci, fecn=fecn, de=de) + payload_bytes(generator, length - 2)


def llc_payload(generator, hclass, length):
    if hclass == m.IPV4:
        head = m.LLC_IPV4
    elif hclass == m.IPV6:
        head = m.LLC_IPV6
    elif hclass == m.SNAP:
        head = m.LLC_SNAP + bytes([0x00, 0x80, 0xC2, 0x00, 0x07])
    else:
        head = bytes([0xFE, 0xFE, 0x03, 0xCC])
    return (head + payload_bytes(generator, max(0, length - len(head))))[:max(length, len(head))]


def ticks(core_cycles):
    return int(core_cycles / 16)


# Runs

def workload():
    case = Case("workload", 1)
    generator = case.random
    connections = []
    for number in range(512):
        connections.append(case.connect(number, vpi=(number * 37) & 0xFF, vci_high=(number * 5) & 0x7F,
                                        dlci=16 + number, translate=number & 1))
    case.freeze_tables()

    # Frame to ATM, every connection once in a spread order
    for index in range(512):
        connection = connections[(index * 97) % 512]
        fecn = generator.randrange(2)
        de = generator.randrange(2)
        if connection.translate:
            data = ip_frame(generator, connection.dlci, 64, m.IPV4, fecn=fecn, de=de)
        else:
            data = plain_frame(generator, connection.dlci, 64, fecn=fecn, de=de)
        case.frame(data)

    # ATM to frame, two cells a PDU, back to back
    for index in range(512):
        connection = connections[(index * 151 + 3) % 512]
        if connection.translate:
            payload = llc_payload(generator, m.IPV4, 68)
        else:
            payload = payload_bytes(generator, 62)
        case.pdu(connection, payload, clp=generator.randrange(2), efci=generator.randrange(2))
        case.device.release_a2f()
    case.params[0] = 32
    case.write()


def translate():
    case = Case("translate", 2)
    generator = case.random
    plan = [
        (0, 0x00, 0x000, 0x010, 0), (1, 0x01, 0x001, 0x011, 1), (2, 0xFF, 0x07F, 0x3FF, 1),
        (3, 0x80, 0x040, 0x200, 0), (4, 0x5A, 0x02A, 0x155, 1), (5, 0xA5, 0x055, 0x2AA, 0),
        (300, 0x3C, 0x013, 0x0F0, 1), (511, 0xC3, 0x07F, 0x000, 0),
    ]
    connections = [case.connect(number, vpi, high, dlci, translate=mode)
                   for number, vpi, high, dlci, mode in plan]
    case.freeze_tables()
    lengths = [4, 5, 6, 7, 8, 9, 15, 16, 17, 47, 56, 62, 63, 64, 65, 66, 67, 69, 127, 128, 129, 200,
               1023, 1599, 1600]

    # Frame to ATM, every class in both modes
    for connection in connections:
        classes = [m.IPV4, m.IPV6, m.SNAP, m.OTHER] if connection.translate else [None]
        for hclass in classes:
            for length in generator.sample(lengths, 7):
                fecn = generator.randrange(2)
                de = generator.randrange(2)
                if hclass is None:
                    data = plain_frame(generator, connection.dlci, length, fecn=fecn, de=de)
                else:
                    minimum = 5 if hclass == m.SNAP else 4
                    data = ip_frame(generator, connection.dlci, max(length, minimum), hclass,
                                    fecn=fecn, de=de)
                case.frame(data, gap=generator.choice([0, 0, 0, 1, 3, 15]))

    # ATM to frame, PDUs of three connections interleaved cell by cell
    pdus = []
    for connection in connections:
        classes = [m.IPV4, m.IPV6, m.SNAP, m.OTHER] if connection.translate else [None]
        for hclass in classes:
            for length in generator.sample([1, 8, 9, 39, 40, 41, 48, 56, 88, 89, 100, 500, 1600], 4):
                if hclass is None:
                    payload = payload_bytes(generator, length)
                else:
                    payload = llc_payload(generator, hclass, max(length, 9))
                cells = len(m.aal5_block(payload)) // 48
                clp_cells = [0] * cells
                efci_cells = [0] * cells
                choice = generator.randrange(4)
                if choice == 1:
                    clp_cells[generator.randrange(cells)] = 1
                if choice == 2:
                    efci_cells[-1] = 1
                if choice == 3 and cells > 1:
                    efci_cells[0] = 1
                pdus.append(m.segment(payload, connection.vpi, connection.vci, clp_cells=clp_cells,
                                      efci_cells=efci_cells))
    # PDUs of exactly their LLC header leave as frames of the new header alone
    for connection in connections:
        if connection.translate:
            pdus.append(m.segment(m.LLC_IPV4, connection.vpi, connection.vci))
            pdus.append(m.segment(m.LLC_SNAP, connection.vpi, connection.vci))
    generator.shuffle(pdus)
    active = []
    while pdus or active:
        busy = [cells[0][:4] for cells in active]
        for candidate in list(pdus):
            if len(active) >= 3:
                break
            if candidate[0][:4] not in busy:
                pdus.remove(candidate)
                active.append(list(candidate))
                busy.append(candidate[0][:4])
        pick = generator.randrange(len(active))
        cell = active[pick].pop(0)
        pauses = {generator.randrange(1, 53): generator.randrange(1, 5)} if generator.random() < 0.1 else None
        frame = case.cell(cell, pauses=pauses)
        if frame is not None:
            case.device.release_a2f()
        if not active[pick]:
            active.pop(pick)
    case.write()


def police():
    case = Case("police", 3)
    generator = case.random
    steady = case.connect(10, 0x10, 0x001, 0x100, translate=0, cir_inc=0, bc=1, be=1)
    mixed = case.connect(11, 0x11, 0x001, 0x101, translate=1, cir_inc=0, bc=2, be=2)
    slow = case.connect(12, 0x12, 0x001, 0x102, translate=0, cir_inc=1, bc=100, be=0)
    rate = case.connect(13, 0x13, 0x001, 0x103, translate=0, cir_inc=4, bc=8, be=0)
    edge = case.connect(14, 0x14, 0x001, 0x104, translate=0, cir_inc=0, bc=4, be=0)
    case.freeze_tables()

    # A full committed bucket: one byte over its size is discarded, exactly its size passes
    case.frame(plain_frame(generator, edge.dlci, edge.bc * 16 + 1))
    case.frame(plain_frame(generator, edge.dlci, edge.bc * 16))
    case.frame(plain_frame(generator, edge.dlci, 4))

    # Without refill: pass, mark and discard, back to back on one DLCI
    for _ in range(5):
        case.frame(plain_frame(generator, steady.dlci, 6))
    plan = [(1, 20), (0, 20), (0, 20), (1, 10), (0, 12), (0, 4), (1, 4)]
    for de, length in plan:
        case.frame(ip_frame(generator, mixed.dlci, length, m.IPV4, de=de))
        case.frame(plain_frame(generator, steady.dlci, 4, de=de))

    # Prescaler under 15 acts as 15: 8,000 idle cycles credit about 600 bytes
    start = 1000
    case.frame(plain_frame(generator, slow.dlci, 1600), hold=True, now=start)
    idle_cycles = 8000
    second = start + ticks(idle_cycles + 1000 * IF_NS / CORE_NS)
    case.frame(plain_frame(generator, slow.dlci, 1000), hold=True, now=second)
    case.params[0] = idle_cycles

    # Idle past a stamp wrap with the refresh walking every 256 ticks
    wrap_cycles = (4096 + 200) * 16
    last = second
    for step in range(256, wrap_cycles // 16, 256):
        case.device.buckets[12].refresh(slow, second + step)
        last = second + step
    third = second + ticks(wrap_cycles + 1600 * IF_NS / CORE_NS)
    case.frame(plain_frame(generator, slow.dlci, 1600), hold=True, now=third)
    case.frame(plain_frame(generator, slow.dlci, 1600), now=third + ticks(1600 * IF_NS / CORE_NS) + 8)
    case.params[1] = wrap_cycles
    assert last < third
    case.snapshot_counters()

    # Long run at about twice the rate, judged against elapsed ticks
    for index in range(60):
        data = plain_frame(generator, rate.dlci, 64)
        case.frame(data, hold=index == 0, expect=False)
        case.expect_cells(m.segment(m.frame_to_pdu(data, 0), rate.vpi, rate.vci), must=False)
    case.params[2] = 60
    case.params[3] = rate.cir_inc
    case.params[4] = rate.bc * 16
    case.params[5] = 64
    case.write()


def errors():
    case = Case("errors", 4)
    generator = case.random
    plain = case.connect(20, 0x20, 0x002, 0x200, translate=0)
    routed = case.connect(21, 0x21, 0x002, 0x201, translate=1)
    unmapped = case.connect(22, 0x22, 0x002, 0x202, translate=0)
    case.freeze_tables()
    # Connection map entry without a DLCI index entry, and an index entry without a connection
    case.tables = [entry for entry in case.tables if not (entry[0] == 1 and entry[1] == unmapped.dlci)]
    del case.device.dlci_index[unmapped.dlci]
    case.tables.append((1, 0x2F0, m.dlci_entry(100)))
    case.device.dlci_index[0x2F0] = m.dlci_entry(100)
    case.tables.sort()

    # Frame errors, each followed by a good frame
    good = lambda: case.frame(plain_frame(generator, plain.dlci, generator.randrange(4, 100)))
    case.frame(plain_frame(generator, plain.dlci, 40), err=True)
    good()
    case.frame(plain_frame(generator, plain.dlci, 3))
    good()
    case.frame(plain_frame(generator, plain.dlci, 2))
    good()
    case.frame(plain_frame(generator, plain.dlci, 1601))
    good()
    case.frame(plain_frame(generator, plain.dlci, 1600))
    case.frame(plain_frame(generator, plain.dlci, 30), sop=False)
    good()
    case.frame(plain_frame(generator, unmapped.dlci, 30))
    case.frame(plain_frame(generator, 0x2F0, 30))
    case.frame(plain_frame(generator, 0x3AB, 30))
    good()
    case.frame(ip_frame(generator, routed.dlci, 40, m.OTHER))
    case.frame(ip_frame(generator, routed.dlci, 40, m.IPV6))
    case.frame(plain_frame(generator, plain.dlci, 4))

    # Cell and PDU errors, each followed by a good PDU
    def good_pdu():
        case.pdu(plain, payload_bytes(generator, generator.randrange(1, 120)))

    case.pdu(plain, payload_bytes(generator, 100), bad_crc=True)
    good_pdu()
    case.pdu(plain, payload_bytes(generator, 30), length=0)
    good_pdu()
    case.pdu(plain, payload_bytes(generator, 100), length=41)
    good_pdu()
    case.pdu(plain, payload_bytes(generator, 100), length=137)
    good_pdu()
    foreign = m.Connection(vpi=0x21, vci=plain.vci, dlci=0)
    for cell in m.segment(payload_bytes(generator, 60), foreign.vpi, foreign.vci):
        case.cell(cell)
    for cell in m.segment(payload_bytes(generator, 60), plain.vpi, plain.vci ^ 0x0200):
        case.cell(cell)
    for cell in m.segment(payload_bytes(generator, 20), 0x44, 0x0044):
        case.cell(cell)
    good_pdu()

    # OAM cells in the middle of a PDU leave it whole
    cells = m.segment(payload_bytes(generator, 130), plain.vpi, plain.vci)
    case.cell(cells[0])
    case.cell(m.cell_header(plain.vpi, plain.vci, 4, 0) + bytes(48))
    case.cell(cells[1])
    case.cell(m.cell_header(plain.vpi, plain.vci, 5, 0) + bytes(48))
    case.cell(cells[2])

    # Port errors: no start of cell, and a cell cut by a new one
    cells = m.segment(payload_bytes(generator, 30), plain.vpi, plain.vci)
    case.cell(cells[0], soc=False)
    good_pdu()
    cells = m.segment(payload_bytes(generator, 30), plain.vpi, plain.vci)
    case.cell(cells[0][:48])
    good_pdu()

    # Too long: a 38-cell PDU, then a 34-cell one whose trailer says 1,601
    case.pdu(plain, payload_bytes(generator, 1800))
    good_pdu()
    case.pdu(plain, payload_bytes(generator, 1601))
    good_pdu()
    case.pdu(routed, llc_payload(generator, m.OTHER, 60))
    case.pdu(routed, llc_payload(generator, m.SNAP, 60))

    # Frames freed after several buffers, each followed at once by a frame of several buffers
    extra = random.Random(44)
    follow = lambda: case.frame(plain_frame(extra, plain.dlci, extra.randrange(65, 200)))
    case.frame(plain_frame(extra, plain.dlci, 200), err=True)
    follow()
    case.frame(plain_frame(extra, plain.dlci, 65), err=True)
    follow()
    case.frame(plain_frame(extra, plain.dlci, 1700))
    follow()
    case.frame(ip_frame(extra, routed.dlci, 150, m.IPV4), err=True)
    case.frame(ip_frame(extra, routed.dlci, 130, m.IPV4))
    follow()
    case.snapshot_counters()

    # One more cell without soc leaves the port's error toggle odd for the resets that follow
    cells = m.segment(payload_bytes(generator, 30), plain.vpi, plain.vci)
    case.cell(cells[0], soc=False, hold=True)
    case.write()


def utopia():
    case = Case("utopia", 5)
    generator = case.random
    first = case.connect(30, 0x30, 0x003, 0x300, translate=0)
    second = case.connect(31, 0x31, 0x003, 0x301, translate=1)
    case.freeze_tables()
    case.params[0] = 0x0A
    case.params[1] = 0x0B

    # Back to back cells in: 40 two-cell PDUs
    for index in range(40):
        connection = first if index & 1 else second
        if connection.translate:
            case.pdu(connection, llc_payload(generator, m.IPV4, 68), hold=index == 0)
        else:
            case.pdu(connection, payload_bytes(generator, 62), hold=index == 0)
        case.device.release_a2f()
    case.params[2] = 80

    # Backlog for back to back cells out: 40 frames queued while the ATM layer waits
    for index in range(40):
        case.frame(plain_frame(generator, first.dlci, 64), hold=index == 0)
    case.params[3] = 80

    # Cells for another PHY, between ours, and pauses inside cells
    for index in range(6):
        junk = m.segment(payload_bytes(generator, 40), first.vpi, first.vci)
        case.cell(junk[0], other_phy=True, hold=index == 0)
        cells = m.segment(payload_bytes(generator, 60), first.vpi, first.vci)
        for cell in cells:
            pauses = {generator.randrange(1, 53): generator.randrange(1, 15),
                      generator.randrange(1, 53): generator.randrange(1, 4)}
            frame = case.cell(cell, pauses=pauses)
            if frame is not None:
                case.device.release_a2f()
    for index in range(10):
        case.frame(plain_frame(generator, second.dlci, generator.randrange(4, 200)))
    case.write()


def spi():
    case = Case("spi", 6)
    generator = case.random
    case.connect(40, 0x40, 0x004, 0x040, translate=0)
    target = case.connect(41, 0x41, 0x004, 0x041, translate=0)
    for number in range(42, 50):
        case.connect(number, number, 0x004, number, translate=number & 1)

    # A DLCI whose connection map entry stays invalid, so each frame costs a lookup and no cells
    lookup_dlci = 0x3F2
    lookup_number = 60
    case.device.dlci_index[lookup_dlci] = m.dlci_entry(lookup_number)
    case.freeze_tables()
    changed = m.Connection(vpi=0x7E, vci=target.vci, dlci=target.dlci, translate=1)
    case.params[0] = target.vci & 0x1FF
    case.params[1] = changed.word() >> 32
    case.params[2] = changed.word() & 0xFFFFFFFF
    case.params[3] = target.word() >> 32
    case.params[4] = target.word() & 0xFFFFFFFF

    # Frames whose connection is rewritten while they pass: old or new, whole. Their cell
    # count depends on which entry each frame saw.
    other = m.Device()
    other.add_connection(41, changed)
    for index in range(100):
        data = ip_frame(generator, target.dlci, generator.randrange(20, 200), m.IPV4)
        case.frame(data, hold=index == 0)
        case.expect_alt(other.frame_in(bytes(data), now=int(case.ticks)))

    # One drop to raise the interrupt
    case.frame(plain_frame(generator, 0x3F0, 20), hold=True)
    case.snapshot_counters()
    case.counters[m.CELLS_OUT] = DONT_CARE

    # Table access while the connection map is busiest: 4-byte frames back to back and cells
    # back to back, each needing a lookup, while the policer walks over invalid entries
    load = random.Random(61)
    case.device.counters = [0] * 17
    for index in range(1400):
        case.frame(plain_frame(load, lookup_dlci, 4), hold=index == 0)
    for index in range(110):
        case.cell(m.cell_header(0x3C, 0x004 << 9 | lookup_number, 0, 0) + payload_bytes(load, 48),
                  hold=index == 0)
    case.params[5] = case.device.counters[m.FRAME_UNKNOWN]
    case.params[6] = case.device.counters[m.CELL_UNKNOWN]
    case.params[7] = 54

    # Entry writes in bursts from TBL_ADDR whose TBL_DATA_LO word ends just after the sweep of a
    # datapath reset, while the read that the TBL_ADDR word asked for returns. The same kind of
    # lookup traffic waits at the closed ports and rushes in as each sweep ends.
    for index in range(1800):
        case.frame(plain_frame(load, lookup_dlci, 4), hold=index == 0)
    for index in range(130):
        case.cell(m.cell_header(0x3C, 0x004 << 9 | lookup_number, 0, 0) + payload_bytes(load, 48),
                  hold=index == 0)
    case.params[8] = 12
    case.params[9] = 3722
    case.params[10] = 5
    case.write()


def bist():
    case = Case("bist", 7)
    generator = case.random
    connections = [case.connect(number, number, 0x005, 0x050 + number, translate=number & 1)
                   for number in range(50, 54)]
    case.freeze_tables()

    # Traffic that the BIST request cuts into
    for index in range(30):
        connection = connections[index % 4]
        case.frame(ip_frame(generator, connection.dlci, generator.randrange(20, 300)), must=False,
                   hold=index == 0)
    for index in range(30):
        connection = connections[index % 4]
        payload = llc_payload(generator, m.IPV4, generator.randrange(20, 300)) if connection.translate \
            else payload_bytes(generator, generator.randrange(20, 300))
        case.loose_pdu(connection, payload, hold=index == 0)
    scratch = case.device
    case.device = m.Device()

    # After BIST the tables are empty
    case.frame(ip_frame(generator, connections[0].dlci, 40), hold=True)
    case.cell(m.segment(payload_bytes(generator, 20), connections[0].vpi, connections[0].vci)[0],
              hold=True)
    case.snapshot_counters()
    case.params[0] = case.counters[m.FRAME_UNKNOWN]
    case.params[1] = case.counters[m.CELL_UNKNOWN]

    # Reloaded, traffic resumes
    case.device = scratch
    case.device.counters = [0] * 17
    for index in range(20):
        connection = connections[index % 4]
        case.frame(ip_frame(generator, connection.dlci, generator.randrange(20, 300)), hold=index == 0)
    for index in range(20):
        connection = connections[index % 4]
        payload = llc_payload(generator, m.IPV4, generator.randrange(20, 300)) if connection.translate \
            else payload_bytes(generator, generator.randrange(20, 300))
        case.pdu(connection, payload, hold=index == 0)
        case.device.release_a2f()
    case.counters = None
    case.write()


def resets():
    case = Case("resets", 8)
    generator = case.random
    connections = [case.connect(number, number, 0x006, 0x060 + number, translate=number & 1)
                   for number in range(60, 62)]
    probe = case.connect(62, 62, 0x006, 0x062, translate=0)
    case.freeze_tables()

    # Schedule of kind and offset. Kinds: 1 rst_n, 2 interface, 3 datapath, 4 both software,
    # 5 rst_n during a datapath reset sequence. The offset is in core cycles from the chunk's start.
    schedule = [(1, generator.randrange(200, 1200)), (2, generator.randrange(200, 1200)),
                (3, generator.randrange(200, 1200)), (4, generator.randrange(200, 1200)),
                (5, generator.randrange(200, 1200))]
    # rst_n at every other core cycle while a 16-byte frame and a cell cross their FIFOs
    for offset in range(4, 64, 2):
        schedule.append((1, offset))
    for offset in range(20, 44, 4):
        schedule.append((2, offset))
        schedule.append((3, offset))
    schedule.append((3, 300))
    assert len(schedule) < COUNT_WORDS - PARAM_BASE - 1
    case.params[0] = len(schedule)
    for index, (kind, offset) in enumerate(schedule):
        case.params[1 + index] = kind << 16 | offset

    # Each chunk: traffic the reset cuts into, then probes sent at the first open cycle
    for kind, offset in schedule:
        long_chunk = offset >= 200
        for index in range(6 if long_chunk else 1):
            connection = connections[index & 1]
            length = generator.randrange(20, 200) if long_chunk else 16
            case.frame(ip_frame(generator, connection.dlci, length), hold=index == 0, must=False)
        for index in range(4 if long_chunk else 1):
            connection = connections[index & 1]
            payload = llc_payload(generator, m.IPV4, generator.randrange(20, 150)) if connection.translate \
                else payload_bytes(generator, generator.randrange(20, 150))
            case.loose_pdu(connection, payload, hold=index == 0)

        # A chip reset empties the tables, so its probes are counted as unknown
        data = plain_frame(generator, probe.dlci, 24)
        payload = payload_bytes(generator, 20)
        chip = kind in (1, 5)
        case.frame(data, hold=True, expect=not chip)
        for cell in m.segment(payload, probe.vpi, probe.vci):
            case.cell(cell, hold=True, model=False)
        if not chip:
            case.expect_frame(m.pdu_to_frame(payload, probe.dlci, probe.translate, 0, 0))

    # Final traffic after the last reset, checked whole
    case.device.counters = [0] * 17
    for index in range(10):
        connection = connections[index & 1]
        case.frame(ip_frame(generator, connection.dlci, generator.randrange(20, 300)), hold=index == 0)
    for index in range(10):
        connection = connections[index & 1]
        payload = llc_payload(generator, m.IPV4, generator.randrange(20, 300)) if connection.translate \
            else payload_bytes(generator, generator.randrange(20, 300))
        case.pdu(connection, payload, hold=index == 0)
        case.device.release_a2f()
    case.write()


def quota():
    case = Case("quota", 9)
    generator = case.random
    count = 30
    connections = [case.connect(number, 0x70, 0x007, 0x070 + number, translate=0)
                   for number in range(70, 70 + count)]
    side = case.connect(120, 0x78, 0x007, 0x0F8, translate=1)
    case.freeze_tables()

    # Interleaved 1,600-byte PDUs past the quota, frame out held
    pdus = [m.segment(payload_bytes(generator, 1600), c.vpi, c.vci) for c in connections]
    held = 0
    for position in range(len(pdus[0])):
        for number, cells in enumerate(pdus):
            frame = case.cell(cells[position], hold=position == 0 and number == 0)
            if frame is not None:
                held += 1
    for index in range(20):
        case.frame(ip_frame(generator, side.dlci, generator.randrange(20, 200)), hold=index == 0)
    case.params[0] = held
    case.params[6] = case.device.counters[m.PDU_NO_BUFFER]
    for _ in range(held):
        case.device.release_a2f()
    assert case.device.pool.free == m.BUFFERS
    case.snapshot_counters()
    first_counters = list(case.counters)
    case.device.counters = [0] * 17

    # A VC that stops mid-PDU is freed by the timeout walk
    stopper = connections[0]
    cells = m.segment(payload_bytes(generator, 400), stopper.vpi, stopper.vci)
    for index, cell in enumerate(cells[:3]):
        case.cell(cell, hold=index == 0)
    case.device.timeout(stopper.vci & 0x1FF)
    for index, cell in enumerate(cells[3:]):
        case.cell(cell, hold=index == 0)
    case.pdu(stopper, payload_bytes(generator, 100))
    case.device.release_a2f()
    case.params[1] = 1024
    case.params[5] = case.device.counters[m.PDU_TIMEOUT]

    # Descriptor queue full while frame out is held, frame to ATM goes on
    short = 300
    sure = 250
    for index in range(short):
        connection = connections[index % count]
        case.pdu(connection, payload_bytes(generator, 8), hold=index == 0, must=index < sure)
    for index in range(20):
        case.frame(ip_frame(generator, side.dlci, generator.randrange(20, 200)), hold=index == 0)
    case.params[2] = short
    case.params[3] = sure
    case.params[4] = 270

    # The counts file holds the first part, the rest is checked against the parameters
    case.counters = first_counters
    case.write()


def close():
    case = Case("close", 10)
    generator = case.random
    left = case.connect(80, 0x7A, 0x008, 0x080, translate=0)
    right = case.connect(81, 0x7A, 0x008, 0x081, translate=0)
    case.freeze_tables()
    case.params[0] = 200
    case.params[1] = 100

    # 1: frame out stalls mid-frame while a datapath reset runs; the frame is cut
    case.pdu(left, payload_bytes(generator, 600), hold=True)
    for index in range(3):
        case.loose_pdu(right, payload_bytes(generator, 100))

    # 2: frame in stalls mid-frame while an interface reset runs
    case.frame(plain_frame(generator, left.dlci, 300), hold=True, hold_at=120, must=False)

    # 3: cell out stalls mid-cell while a datapath reset runs. Two cells and part of the third
    # have left, so the port sends an abort cell on that VC before anything else once it reopens.
    cut = case.frame(plain_frame(generator, right.dlci, 500), hold=True, must=False)
    case.expect_cells([m.abort_cell(cut[0])])

    # 4: cell in stalls mid-cell while an interface reset runs, twice, with PORT_TIMEOUT four
    # cycles longer the second time. The first cuts a PDU on left, which the reset gives up, and
    # the second cuts a cell that is being dropped, on a VC with no connection.
    for vpi in (left.vpi, left.vpi ^ 0x01):
        cells = m.segment(payload_bytes(generator, 200), vpi, left.vci)
        case.cell(cells[0], hold=True, model=False)
        case.cell(cells[1][:30], model=False)

    # 5: interface reset while frames leave, so each frame leaves whole or not at all
    for index in range(6):
        connection = right if index & 1 else left
        case.loose_pdu(connection, payload_bytes(generator, generator.randrange(100, 400)), hold=index == 0)

    # After all of them
    case.device.counters = [0] * 17
    for index in range(8):
        connection = right if index & 1 else left
        case.frame(plain_frame(generator, connection.dlci, generator.randrange(10, 200)), hold=index == 0)
        case.pdu(connection, payload_bytes(generator, generator.randrange(10, 200)), hold=index == 0)
        case.device.release_a2f()
    case.snapshot_counters()
    case.params[3] = sum(1 for entry in case.frames_out if entry & SOP)
    case.params[4] = sum(1 for entry in case.cells_out if entry & SOC and entry & LAST_CELL)

    # 6: interface reset at PORT_TIMEOUT's reset value with one-cell PDUs queued while the ATM layer
    # reads nothing, and short frames queued while the controller holds frame_out_enb low, so the
    # segmenter and frame_egress are writing when their FIFOs are flushed. Each cell and frame
    # leaves whole or not at all.
    case.params[2] = 4096
    backlogged = random.Random(13)
    for index in range(60):
        case.frame(plain_frame(backlogged, left.dlci, backlogged.randrange(20, 40)), hold=index == 0, must=False)
    for index in range(60):
        case.loose_pdu(left, payload_bytes(backlogged, backlogged.randrange(20, 40)), hold=index == 0)

    # After the backlog, with its counters among the parameters
    case.device.counters = [0] * 17
    for index in range(20):
        case.frame(plain_frame(backlogged, left.dlci, backlogged.randrange(10, 120)), hold=index == 0)
        case.pdu(left, payload_bytes(backlogged, backlogged.randrange(10, 120)), hold=index == 0)
        case.device.release_a2f()
    for number, value in enumerate(case.device.counters):
        case.params[BACKLOG_COUNTERS + number] = value
    case.write()


def overlong():
    case = Case("overlong", 11)
    generator = case.random
    plain = case.connect(90, 0x5A, 0x009, 0x090, translate=0)
    case.freeze_tables()
    length = 4000
    case.params[0] = 16
    case.params[1] = 200
    case.params[2] = length

    # A frame far over the limit is in flight when the datapath reset is asked for.
    # With PORT_TIMEOUT 16 it outlasts 16 x PORT_TIMEOUT + 4,096 core cycles and the sweep after them.
    case.frame(plain_frame(generator, plain.dlci, length), hold=True, expect=False)

    # Then normal traffic, checked whole
    case.device.counters = [0] * 17
    for index in range(8):
        case.frame(plain_frame(generator, plain.dlci, generator.randrange(10, 200)), hold=index == 0)
        case.pdu(plain, payload_bytes(generator, generator.randrange(10, 200)), hold=index == 0)
        case.device.release_a2f()
    case.write()


def paced():
    case = Case("paced", 12)
    generator = case.random
    plain = case.connect(93, 0x5D, 0x009, 0x093, translate=0)
    routed = case.connect(94, 0x5E, 0x009, 0x094, translate=1)
    case.freeze_tables()
    timeout = 16
    case.params[0] = timeout
    case.params[1] = 64

    # The controller takes one byte, then holds enb low for a run shorter than PORT_TIMEOUT.
    # Such a frame is never stalled for PORT_TIMEOUT cycles, so a close must let it finish.
    lows = [timeout - 1, 1, timeout - 1, timeout - 2] + [generator.randrange(1, timeout) for _ in range(12)]
    case.params[2] = len(lows)
    for index, low in enumerate(lows):
        case.params[3 + index] = low

    # 1: datapath reset while a long frame leaves at the slow pace, with one more frame queued,
    # and short frames offered on frame_in from before the request until after the sweep
    case.pdu(plain, payload_bytes(generator, 800), hold=True)
    case.device.release_a2f()
    case.loose_pdu(plain, payload_bytes(generator, 90))
    offered = random.Random(45)
    for index in range(150):
        case.frame(plain_frame(offered, plain.dlci, offered.randrange(4, 40)), hold=index == 0, must=False)
    case.device.buckets.clear()

    # 2: the same with an interface reset
    case.pdu(routed, llc_payload(generator, m.IPV4, 800), hold=True)
    case.device.release_a2f()
    case.loose_pdu(plain, payload_bytes(generator, 90))

    # Then normal traffic at the same pace, checked whole
    case.device.counters = [0] * 17
    for index in range(6):
        case.frame(plain_frame(generator, plain.dlci, generator.randrange(10, 120)), hold=index == 0)
        connection = routed if index & 1 else plain
        payload = llc_payload(generator, m.IPV4, generator.randrange(10, 120)) if connection.translate \
            else payload_bytes(generator, generator.randrange(10, 120))
        case.pdu(connection, payload, hold=index == 0)
        case.device.release_a2f()
    case.write()


RUNS = [workload, translate, police, errors, utopia, spi, bist, resets, quota, close, overlong, paced]

if __name__ == "__main__":
    for run in RUNS:
        run()
