"""Southerly-IWF reference model at the level of frames, cells, tables and counters."""

# Counter numbers
FRAMES_IN = 0
FRAME_ERR = 1
FRAME_UNKNOWN = 2
POLICE_MARKED = 3
POLICE_DISCARD = 4
HDR_UNKNOWN = 5
CELLS_IN = 6
CELL_ERR = 7
CELL_UNKNOWN = 8
CELL_OAM = 9
PDU_CRC_ERR = 10
PDU_LEN_ERR = 11
PDU_NO_BUFFER = 12
PDU_TIMEOUT = 13
A2F_NO_RESOURCE = 14
FRAMES_OUT = 15
CELLS_OUT = 16
COUNTER_NAMES = [
    "FRAMES_IN", "FRAME_ERR", "FRAME_UNKNOWN", "POLICE_MARKED", "POLICE_DISCARD",
    "HDR_UNKNOWN", "CELLS_IN", "CELL_ERR", "CELL_UNKNOWN", "CELL_OAM",
    "PDU_CRC_ERR", "PDU_LEN_ERR", "PDU_NO_BUFFER", "PDU_TIMEOUT",
    "A2F_NO_RESOURCE", "FRAMES_OUT", "CELLS_OUT",
]

# Header classes
IPV4 = 0
IPV6 = 1
SNAP = 2
OTHER = 3

MAX_FRAME = 1600
MAX_PDU = 1600
BUFFER_BYTES = 64
BUFFERS = 1024
RESERVE = 16
CRC_RESIDUE = 0xC704DD7B

LLC_IPV4 = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x00, 0x08, 0x00])
LLC_IPV6 = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x00, 0x86, 0xDD])
LLC_SNAP = bytes([0xAA, 0xAA, 0x03])


# CRC-32 of AAL5

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32_register(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc32_aal5(data):
    return crc32_register(data) ^ 0xFFFFFFFF


# Q.922 address

def q922_address(dlci, fecn=0, de=0, becn=0, cr=0):
    first = ((dlci >> 4) & 0x3F) << 2 | (cr & 1) << 1
    second = (dlci & 0xF) << 4 | (fecn & 1) << 3 | (becn & 1) << 2 | (de & 1) << 1 | 1
    return bytes([first, second])


def q922_parse(frame):
    dlci = (frame[0] >> 2) << 4 | frame[1] >> 4
    fecn = (frame[1] >> 3) & 1
    de = (frame[1] >> 1) & 1
    return dlci, fecn, de


# Tables

class Connection:
    def __init__(self, vpi, vci, dlci, translate=0, cir_inc=1023, bc=511, be=511, valid=1):
        self.valid = valid
        self.translate = translate
        self.vpi = vpi
        self.vci = vci
        self.dlci = dlci
        self.cir_inc = cir_inc
        self.bc = bc
        self.be = be

    def word(self):
        return (self.valid << 63 | self.translate << 62 | self.vpi << 54 | self.vci << 38
                | self.dlci << 28 | self.cir_inc << 18 | self.bc << 9 | self.be)

    @staticmethod
    def from_word(word):
        return Connection(vpi=(word >> 54) & 0xFF, vci=(word >> 38) & 0xFFFF,
                          dlci=(word >> 28) & 0x3FF, translate=(word >> 62) & 1,
                          cir_inc=(word >> 18) & 0x3FF, bc=(word >> 9) & 0x1FF,
                          be=word & 0x1FF, valid=(word >> 63) & 1)


def dlci_entry(conn, valid=1):
    return valid << 15 | (conn & 0x1FF)


# Header translation

def classify_frame(frame):
    """A routed header needs at least one byte of payload behind it."""
    if len(frame) >= 5 and frame[2] == 0x03 and frame[3] == 0xCC:
        return IPV4
    if len(frame) >= 5 and frame[2] == 0x03 and frame[3] == 0x8E:
        return IPV6
    if len(frame) >= 6 and frame[2] == 0x03 and frame[3] == 0x00 and frame[4] == 0x80:
        return SNAP
    return OTHER


def classify_pdu(payload):
    if payload[:8] == LLC_IPV4:
        return IPV4
    if payload[:8] == LLC_IPV6:
        return IPV6
    if payload[:3] == LLC_SNAP:
        return SNAP
    return OTHER


def frame_to_pdu(frame, translate):
    """AAL5 payload for a frame, or None when the header is not known."""
    if not translate:
        return frame[2:]
    hclass = classify_frame(frame)
    if hclass == IPV4:
        return LLC_IPV4 + frame[4:]
    if hclass == IPV6:
        return LLC_IPV6 + frame[4:]
    if hclass == SNAP:
        return LLC_SNAP + frame[5:]
    return None


def pdu_to_frame(payload, dlci, translate, clp, efci):
    """Frame for an AAL5 payload, or None when the header is not known."""
    address = q922_address(dlci, fecn=efci, de=clp)
    if not translate:
        return address + payload
    hclass = classify_pdu(payload)
    if hclass == IPV4:
        return address + bytes([0x03, 0xCC]) + payload[8:]
    if hclass == IPV6:
        return address + bytes([0x03, 0x8E]) + payload[8:]
    if hclass == SNAP:
        return address + bytes([0x03, 0x00, 0x80]) + payload[3:]
    return None


# Cells and AAL5

def cell_header(vpi, vci, pti, clp, gfc=0):
    return bytes([
        (gfc & 0xF) << 4 | (vpi >> 4) & 0xF,
        (vpi & 0xF) << 4 | (vci >> 12) & 0xF,
        (vci >> 4) & 0xFF,
        (vci & 0xF) << 4 | (pti & 7) << 1 | (clp & 1),
        0x00,
    ])


def parse_cell_header(cell):
    vpi = (cell[0] & 0xF) << 4 | cell[1] >> 4
    vci = (cell[1] & 0xF) << 12 | cell[2] << 4 | cell[3] >> 4
    pti = (cell[3] >> 1) & 7
    clp = cell[3] & 1
    return vpi, vci, pti, clp


def aal5_block(payload, length=None, bad_crc=False, uu=0, cpi=0):
    """Payload, pad and trailer, a multiple of 48 bytes."""
    if length is None:
        length = len(payload)
    pad = (-(len(payload) + 8)) % 48
    body = bytes(payload) + bytes(pad) + bytes([uu, cpi, (length >> 8) & 0xFF, length & 0xFF])
    crc = crc32_aal5(body)
    if bad_crc:
        crc ^= 0x00010000
    return body + crc.to_bytes(4, "big")


def segment(payload, vpi, vci, clp=0, efci=0, length=None, bad_crc=False, clp_cells=None,
            efci_cells=None):
    """Cells for one AAL5 PDU. clp_cells and efci_cells give per-cell bits where wanted."""
    block = aal5_block(payload, length=length, bad_crc=bad_crc)
    count = len(block) // 48
    cells = []
    for index in range(count):
        last = 1 if index == count - 1 else 0
        cell_clp = clp if clp_cells is None else clp_cells[index]
        cell_efci = efci if efci_cells is None else efci_cells[index]
        pti = (cell_efci & 1) << 1 | last
        cells.append(cell_header(vpi, vci, pti, cell_clp) + block[48 * index:48 * index + 48])
    return cells


def abort_cell(cell):
    """AAL5 abort on the VC of a cell, sent when a software reset cut its PDU on cell_out.

    It keeps the header with the last-cell bit set, and its zero trailer length marks
    the abort (ITU-T I.363.5). CELLS_OUT does not count it.
    """
    header = bytearray(cell[:4])
    header[3] |= 0x02
    return bytes(header) + bytes(49)


# Policer, RFC 2697 colour-aware with byte tokens

class Bucket:
    def __init__(self):
        self.valid = 0
        self.stamp = 0
        self.tc = 0
        self.te = 0

    def refresh(self, connection, now):
        if not self.valid:
            self.tc = connection.bc * 16
            self.te = connection.be * 16
            self.valid = 1
        else:
            ticks = min((now - self.stamp) & 0xFFF, 2047)
            tokens = ticks * connection.cir_inc
            room = connection.bc * 16 - self.tc
            if tokens <= room:
                self.tc += tokens
            else:
                self.tc = connection.bc * 16
                self.te = min(self.te + tokens - room, connection.be * 16)
        self.stamp = now & 0xFFF

    def judge(self, length, de):
        """Returns 'pass', 'mark' or 'discard'."""
        if de == 0 and self.tc >= length:
            self.tc -= length
            return "pass"
        if self.te >= length:
            self.te -= length
            return "pass" if de else "mark"
        return "discard"


# Buffer accounting for ATM to frame

class BufferPool:
    def __init__(self, quota_f2a=464, quota_a2f=560):
        self.quota = {"f2a": quota_f2a, "a2f": quota_a2f}
        self.used = {"f2a": 0, "a2f": 0}
        self.free = BUFFERS

    def alloc(self, direction, prepend=False):
        if prepend:
            ok = self.free > 0
        else:
            ok = self.used[direction] < self.quota[direction] and self.free > RESERVE
        if ok:
            self.used[direction] += 1
            self.free -= 1
        return ok

    def release(self, direction, count):
        self.used[direction] -= count
        self.free += count


class Reassembly:
    def __init__(self):
        self.state = "idle"
        self.cells = []
        self.buffers = 0
        self.clp = 0


# Device

class Device:
    """Whole-device behaviour, one frame or cell at a time.

    Time enters only through the policer's tick, which the caller passes in.
    Buffers are tracked for the ATM to frame direction only, and they stay
    held by completed frames until release_a2f() says the frame left.
    """

    def __init__(self):
        self.conn_map = {}
        self.dlci_index = {}
        self.buckets = {}
        self.reasm = {}
        self.counters = [0] * 17
        self.pool = BufferPool()
        self.a2f_queue_limit = None
        self.a2f_held = []

    # Configuration
    def add_connection(self, number, connection):
        assert connection.vci & 0x1FF == number
        self.conn_map[number] = connection
        self.dlci_index[connection.dlci] = dlci_entry(number)

    def table_words(self):
        """Connection map and DLCI index entries as (table, address, data)."""
        words = []
        for number in sorted(self.conn_map):
            words.append((0, number, self.conn_map[number].word()))
        for dlci in sorted(self.dlci_index):
            words.append((1, dlci, self.dlci_index[dlci]))
        return words

    def count(self, number, amount=1):
        self.counters[number] = min(self.counters[number] + amount, 0xFFFFFFFF)

    # Frame to ATM
    def frame_in(self, frame, now=0, err=False, sop=True):
        """Returns the cells sent for one frame, as a list (empty when dropped)."""
        if not sop or err or len(frame) < 4 or len(frame) > MAX_FRAME:
            self.count(FRAME_ERR)
            return []
        dlci, fecn, de = q922_parse(frame)
        entry = self.dlci_index.get(dlci, 0)
        connection = self.conn_map.get(entry & 0x1FF) if entry >> 15 else None
        if connection is None or not connection.valid:
            self.count(FRAME_UNKNOWN)
            return []
        self.count(FRAMES_IN)
        number = entry & 0x1FF
        bucket = self.buckets.setdefault(number, Bucket())
        bucket.refresh(connection, now)
        verdict = bucket.judge(len(frame), de)
        if verdict == "discard":
            self.count(POLICE_DISCARD)
            return []
        if verdict == "mark":
            self.count(POLICE_MARKED)
            de = 1
        payload = frame_to_pdu(frame, connection.translate)
        if payload is None:
            self.count(HDR_UNKNOWN)
            return []
        cells = segment(payload, connection.vpi, connection.vci, clp=de, efci=fecn)
        self.count(CELLS_OUT, len(cells))
        return cells

    # ATM to frame
    def cell_error(self, cell=b""):
        """A cell cut short or started without soc. Once its header word is in, the cell is
        also counted in CELLS_IN and its connection gives up the PDU in progress."""
        self.count(CELL_ERR)
        if len(cell) < 5:
            return
        self.count(CELLS_IN)
        vpi, vci, pti, clp = parse_cell_header(cell)
        connection = self.conn_map.get(vci & 0x1FF)
        if connection is None or not connection.valid or connection.vpi != vpi or connection.vci != vci:
            return
        if pti & 4:
            return
        state = self.reasm.setdefault(vci & 0x1FF, Reassembly())
        if state.state == "collect":
            self.pool.release("a2f", state.buffers)
            state.buffers = 0
        state.state = "idle" if pti & 1 else "discard"

    def cell_in(self, cell):
        """Returns the frame sent for a completed PDU, or None."""
        self.count(CELLS_IN)
        vpi, vci, pti, clp = parse_cell_header(cell)
        number = vci & 0x1FF
        connection = self.conn_map.get(number)
        if connection is None or not connection.valid or connection.vpi != vpi or connection.vci != vci:
            self.count(CELL_UNKNOWN)
            return None
        if pti & 4:
            self.count(CELL_OAM)
            return None
        state = self.reasm.setdefault(number, Reassembly())
        last = pti & 1
        if state.state == "discard":
            if last:
                state.state = "idle"
            return None
        if state.state == "idle":
            state.state = "collect"
            state.cells = []
            state.buffers = 0
            state.clp = 0
        index = len(state.cells)

        # A 34th cell that is not the last means at least 1,625 payload bytes
        if index >= 33 and not last:
            self.pool.release("a2f", state.buffers)
            state.buffers = 0
            self.count(PDU_LEN_ERR)
            state.state = "idle" if last else "discard"
            return None

        # Cell k fills PDU words 6k to 6k+5 and opens a buffer at each word 8b
        if any((6 * index + word) % 8 == 0 for word in range(6)):
            if not self.pool.alloc("a2f"):
                self.pool.release("a2f", state.buffers)
                state.buffers = 0
                self.count(PDU_NO_BUFFER)
                state.state = "idle" if last else "discard"
                return None
            state.buffers += 1
        state.cells.append(cell)
        state.clp |= clp
        if not last:
            return None
        return self._complete(connection, state, (pti >> 1) & 1)

    def _complete(self, connection, state, efci):
        state.state = "idle"
        block = b"".join(cell[5:] for cell in state.cells)
        cells = len(state.cells)
        length = block[-6] << 8 | block[-5]
        held = state.buffers
        state.buffers = 0
        if crc32_register(block) != CRC_RESIDUE:
            self.pool.release("a2f", held)
            self.count(PDU_CRC_ERR)
            return None
        if length == 0 or length < 48 * cells - 55 or length > 48 * cells - 8 or length > MAX_PDU:
            self.pool.release("a2f", held)
            self.count(PDU_LEN_ERR)
            return None
        queue_full = self.a2f_queue_limit is not None and len(self.a2f_held) >= self.a2f_queue_limit
        if queue_full or not self.pool.alloc("a2f", prepend=True):
            self.pool.release("a2f", held)
            self.count(A2F_NO_RESOURCE)
            return None
        held += 1
        frame = pdu_to_frame(block[:length], connection.dlci, connection.translate, state.clp, efci)
        if frame is None:
            self.pool.release("a2f", held)
            self.count(HDR_UNKNOWN)
            return None
        self.a2f_held.append(held)
        self.count(FRAMES_OUT)
        return frame

    def release_a2f(self):
        """The oldest frame has left, with all its buffers."""
        held = self.a2f_held.pop(0)
        self.pool.release("a2f", held)

    def timeout(self, number):
        """The timeout walk frees a PDU that stopped mid-way."""
        state = self.reasm[number]
        if state.state == "collect":
            self.pool.release("a2f", state.buffers)
            state.buffers = 0
            state.state = "discard"
            self.count(PDU_TIMEOUT)
