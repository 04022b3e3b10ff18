import heapq

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
SCORE_LIMIT = 1 << 25

OP_QUERY_LOAD = 0x1
OP_SCAN = 0x2

ST_OK = 0
ST_BAD_K = 1
ST_BAD_BEATS = 2
ST_BAD_COUNT = 3
ST_BAD_RANGE = 4
ST_NO_QUERY = 5

RS_OK = 0
RS_BAD_ADDRESS = 3

ERR_BAD_OPCODE = 0x1
ERR_BAD_QUERY = 0x2
ERR_BAD_SCAN = 0x4

ID_VALUE = 0x4C54

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_ERROR = 0x03
REG_LAST_STATUS = 0x04
REG_QUERY_ROWS = 0x05
REG_SCRATCH = 0x06
REG_SCANS_LO = 0x08
REG_SCANS_HI = 0x09
REG_VECTORS_LO = 0x0A
REG_VECTORS_HI = 0x0B
REG_INSERTS_LO = 0x0C
REG_INSERTS_HI = 0x0D
REG_STALLS_LO = 0x0E
REG_STALLS_HI = 0x0F

COUNTERS = {
    REG_SCANS_LO: "scans",
    REG_VECTORS_LO: "vectors",
    REG_INSERTS_LO: "inserts",
    REG_STALLS_LO: "stalls",
}

STATUS_CLEAR = 0x0011
STATUS_QUIET = 0x0010

BANKS = 4
QUERY_ROWS_MAX = 64
ELEMENTS_PER_BEAT = 32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_elements(elements):
    """Signed INT8 elements, element j at bits [8j+7:8j]."""
    return int.from_bytes(bytes(e & 0xFF for e in elements), "little")


def unpack_elements(word, count):
    raw = (word & ((1 << (8 * count)) - 1)).to_bytes(count, "little")
    return [b - 256 if b > 127 else b for b in raw]


def vector_beats(elements):
    """Beats of one vector, beat k holding elements 32k to 32k+31."""
    assert len(elements) % ELEMENTS_PER_BEAT == 0
    return [pack_elements(elements[k:k + ELEMENTS_PER_BEAT])
            for k in range(0, len(elements), ELEMENTS_PER_BEAT)]


def beats_key(score, index):
    """Sort key that orders entries as the engine does: larger is better."""
    return (score, -index)


QUERY_RESERVED = ((1 << 124) - 1) & ~0x7F
SCAN_RESERVED = 0xFFF << 96


def encode_query_header(rows, reserved=0, opcode=OP_QUERY_LOAD):
    return ((opcode & 0xF) << 124) | (reserved & QUERY_RESERVED) | (rows & 0x7F)


def encode_query_data(row_beats):
    """Data beats of a query load from its rows (256-bit words)."""
    beats = []
    for row in row_beats:
        beats.append(row & ((1 << 128) - 1))
        beats.append(row >> 128)
    return beats


def encode_scan(k, beats, base, threshold, count, reserved=0, opcode=OP_SCAN):
    word = (opcode & 0xF) << 124
    word |= (k & 0x1FF) << 115
    word |= (beats & 0x7F) << 108
    word |= reserved & SCAN_RESERVED
    word |= (base & MASK32) << 64
    word |= (threshold & MASK32) << 32
    word |= count & MASK32
    return word


def decode_scan(word):
    return {
        "k": (word >> 115) & 0x1FF,
        "beats": (word >> 108) & 0x7F,
        "base": (word >> 64) & MASK32,
        "threshold": to_signed(word >> 32, 32),
        "count": word & MASK32,
    }


def trailer_word(count, status, vectors):
    return ((vectors & MASK32) << 32) | ((status & 0xFF) << 16) | (count & MASK16)


def candidate_word(score, index):
    return ((score & MASK32) << 32) | (index & MASK32)


class ScanResult:
    """Expected result of one scan: the kept entries of each bank and the trailer."""

    def __init__(self, banks, status, vectors, inserts):
        self.banks = banks
        self.status = status
        self.vectors = vectors
        self.inserts = inserts

    @property
    def count(self):
        return sum(len(entries) for entries in self.banks)

    @property
    def trailer(self):
        return trailer_word(self.count, self.status, self.vectors)


class Bank:
    """One heap bank: the K best entries so far, with its insert count."""

    def __init__(self, k):
        self.k = k
        self.heap = []
        self.inserts = 0

    def offer(self, score, index):
        key = beats_key(score, index)
        if len(self.heap) < self.k:
            heapq.heappush(self.heap, key)
            self.inserts += 1
        elif key > self.heap[0]:
            heapq.heapreplace(self.heap, key)
            self.inserts += 1

    def entries(self):
        return sorted(((s, -n) for s, n in self.heap), key=lambda e: beats_key(*e), reverse=True)


class Engine:
    """Command decoder, query SRAM, scan and register file of one engine."""

    def __init__(self):
        self.query = [0] * (QUERY_ROWS_MAX * ELEMENTS_PER_BEAT)
        self.reset_core()

    def reset_core(self):
        # the query contents survive in the SRAM but are unusable until a new load
        self.query_rows = 0
        self.error = 0
        self.control = 0
        self.scratch = 0
        self.last_status = 0
        self.counters = {"scans": 0, "vectors": 0, "inserts": 0, "stalls": 0}
        self.shadows = {name: 0 for name in self.counters}
        self.load_rows = 0
        self.load_beats = []
        self.clear_done = False

    def snapshot(self):
        return {
            "query_rows": self.query_rows,
            "error": self.error,
            "control": self.control,
            "scratch": self.scratch,
            "last_status": self.last_status,
            "counters": dict(self.counters),
            "shadows": dict(self.shadows),
        }

    # commands

    def command(self, beat, stream):
        """Take one command beat. stream() returns the next vector beat. Returns a ScanResult or None."""
        if self.load_rows:
            self.load_beats.append(beat)
            if len(self.load_beats) == 2 * self.load_rows:
                for row in range(self.load_rows):
                    low = self.load_beats[2 * row]
                    high = self.load_beats[2 * row + 1]
                    word = (high << 128) | low
                    self.query[row * 32:(row + 1) * 32] = unpack_elements(word, 32)
                self.query_rows = self.load_rows
                self.load_rows = 0
                self.load_beats = []
            return None
        opcode = (beat >> 124) & 0xF
        if opcode == OP_QUERY_LOAD:
            rows = beat & 0x7F
            if 2 <= rows <= QUERY_ROWS_MAX:
                self.load_rows = rows
                self.load_beats = []
            else:
                self.error |= ERR_BAD_QUERY
            return None
        if opcode == OP_SCAN:
            return self.scan(decode_scan(beat), stream)
        self.error |= ERR_BAD_OPCODE
        return None

    def descriptor_status(self, desc):
        if desc["k"] == 0:
            return ST_BAD_K
        if desc["beats"] < 2 or desc["beats"] > QUERY_ROWS_MAX:
            return ST_BAD_BEATS
        if desc["count"] == 0:
            return ST_BAD_COUNT
        if desc["base"] + desc["count"] - 1 > MASK32:
            return ST_BAD_RANGE
        if desc["beats"] > self.query_rows:
            return ST_NO_QUERY
        return ST_OK

    def score(self, beats):
        total = 0
        for row, word in enumerate(beats):
            elements = unpack_elements(word, 32)
            query = self.query[row * 32:(row + 1) * 32]
            total += sum(a * b for a, b in zip(elements, query))
        assert -SCORE_LIMIT <= total <= SCORE_LIMIT
        return total

    def scan(self, desc, stream):
        status = self.descriptor_status(desc)
        if status != ST_OK:
            self.error |= ERR_BAD_SCAN
            result = ScanResult([[] for _ in range(BANKS)], status, 0, 0)
        else:
            banks = [Bank(desc["k"]) for _ in range(BANKS)]
            for i in range(desc["count"]):
                index = desc["base"] + i
                score = self.score([stream() for _ in range(desc["beats"])])
                if score >= desc["threshold"]:
                    banks[index & 3].offer(score, index)
            inserts = sum(bank.inserts for bank in banks)
            result = ScanResult([bank.entries() for bank in banks], ST_OK, desc["count"], inserts)
        self.counters["scans"] = (self.counters["scans"] + 1) & MASK32
        self.counters["vectors"] = (self.counters["vectors"] + result.vectors) & MASK32
        self.counters["inserts"] = (self.counters["inserts"] + result.inserts) & MASK32
        self.last_status = result.status
        self.clear_done = True
        return result

    # registers

    def status_register(self):
        return STATUS_QUIET if self.clear_done else STATUS_CLEAR

    def ring(self, write, address, data=0):
        """One register access at a quiet point. Returns (status, data); data None where it depends on timing."""
        address &= 0xFF
        data &= MASK16
        if address in COUNTERS:
            name = COUNTERS[address]
            if write:
                self.counters[name] = 0
                return RS_OK, 0
            value = self.counters[name]
            self.shadows[name] = value >> 16
            if name == "stalls":
                return RS_OK, None
            return RS_OK, value & MASK16
        if address - 1 in COUNTERS:
            if write:
                return RS_BAD_ADDRESS, 0
            name = COUNTERS[address - 1]
            if name == "stalls":
                return RS_OK, None
            return RS_OK, self.shadows[name]
        if address == REG_ID:
            return (RS_BAD_ADDRESS, 0) if write else (RS_OK, ID_VALUE)
        if address == REG_CONTROL:
            if write:
                self.control = data & 0x1
            return RS_OK, self.control
        if address == REG_STATUS:
            return (RS_BAD_ADDRESS, 0) if write else (RS_OK, self.status_register())
        if address == REG_ERROR:
            if write:
                self.error &= ~data & 0x7
            return RS_OK, self.error
        if address == REG_LAST_STATUS:
            return (RS_BAD_ADDRESS, 0) if write else (RS_OK, self.last_status)
        if address == REG_QUERY_ROWS:
            return (RS_BAD_ADDRESS, 0) if write else (RS_OK, self.query_rows)
        if address == REG_SCRATCH:
            if write:
                self.scratch = data
            return RS_OK, self.scratch
        return RS_BAD_ADDRESS, 0


def self_test():
    engine = Engine()
    rows = [[(7 * r + j) % 11 - 5 for j in range(32)] for r in range(2)]
    row_words = [pack_elements(row) for row in rows]
    for beat in [encode_query_header(2)] + encode_query_data(row_words):
        assert engine.command(beat, None) is None
    assert engine.query_rows == 2

    # K = 2 keeps exactly two entries (an even K never uses node K+1)
    vectors = []
    for scale in (1, 2, 3):
        vectors.append([scale * e for e in rows[0]] + [scale * e for e in rows[1]])
    beats = []
    for vector in vectors:
        for index in range(4):
            beats.extend(vector_beats(vector))
    feed = iter(beats)
    result = engine.command(encode_scan(2, 2, 0, -(1 << 31), 12), lambda: next(feed))
    assert result.status == ST_OK and result.count == 8
    for bank in range(4):
        scores = [s for s, _ in result.banks[bank]]
        assert len(scores) == 2 and scores[0] > scores[1]

    # ties go to the lower index
    same = vector_beats(vectors[0]) * 6
    feed = iter(same)
    result = engine.command(encode_scan(1, 2, 8, -(1 << 31), 3), lambda: next(feed))
    assert [e[1] for e in result.banks[0]] == [8]

    # descriptor checks in order
    assert engine.command(encode_scan(0, 1, 0, 0, 0), None).status == ST_BAD_K
    assert engine.command(encode_scan(1, 65, 0, 0, 0), None).status == ST_BAD_BEATS
    assert engine.command(encode_scan(1, 2, 0, 0, 0), None).status == ST_BAD_COUNT
    assert engine.command(encode_scan(1, 2, MASK32, 0, 2), None).status == ST_BAD_RANGE
    assert engine.command(encode_scan(1, 3, 0, 0, 1), None).status == ST_NO_QUERY
    assert engine.error == ERR_BAD_SCAN
    assert engine.ring(True, REG_ERROR, 0x4) == (RS_OK, 0)
    assert engine.ring(False, REG_SCANS_LO) == (RS_OK, 7)
    assert engine.ring(True, REG_ID, 1) == (RS_BAD_ADDRESS, 0)
    assert engine.ring(False, 0x07) == (RS_BAD_ADDRESS, 0)
    assert engine.ring(True, REG_CONTROL, 0xFFFF) == (RS_OK, 1)


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
