# ============================================================================
# dcmp_format.py : format constants, bit streams, codes and tables
# ============================================================================

# Page and chunk
PAGE_SIZE = 65536
MAGIC = 0x504D4344
BLOCK = 64
CHUNK_MAX = 32768
NCHK_MAX = 255

# Codes and tables
MAX_CODE_LEN = 10
TABLE_ENTRIES = 1 << MAX_CODE_LEN
MAX_SYMBOLS = 256
DESC_COUNTS = MAX_CODE_LEN

# Tokens
MAX_OFFSET = 16384
BAD_OC = 15
LIT_RUN_BASE = (0, 1, 2, 6)
LIT_RUN_BITS = (0, 0, 2, 8)
MATCH_BASE = (0, 4, 8, 24)
MATCH_BITS = (0, 2, 4, 10)
LIT_RUN_MAX = 261
MATCH_MIN = 4
MATCH_MAX = 1047

# Status codes
OK = 0
BAD_HEADER = 1
BAD_CODE = 2
OVERRUN = 3
BAD_OFFSET = 4
LEN_MISMATCH = 5
BUS_ERROR = 6
STATUS_NAMES = {
    OK: "OK",
    BAD_HEADER: "BAD_HEADER",
    BAD_CODE: "BAD_CODE",
    OVERRUN: "OVERRUN",
    BAD_OFFSET: "BAD_OFFSET",
    LEN_MISMATCH: "LEN_MISMATCH",
    BUS_ERROR: "BUS_ERROR",
}


def pad64(length):
    return (length + BLOCK - 1) // BLOCK * BLOCK


# ----------------------------------------------------------------------------
# Token classes
# ----------------------------------------------------------------------------

def lit_class(run):
    if run == 0:
        return 0, 0
    if run == 1:
        return 1, 0
    if run <= 5:
        return 2, run - 2
    if run <= LIT_RUN_MAX:
        return 3, run - 6
    raise ValueError("literal run %d over %d" % (run, LIT_RUN_MAX))


def match_class(length):
    if length == 0:
        return 0, 0
    if 4 <= length <= 7:
        return 1, length - 4
    if 8 <= length <= 23:
        return 2, length - 8
    if 24 <= length <= MATCH_MAX:
        return 3, length - 24
    raise ValueError("match length %d not encodable" % length)


def offset_class(offset):
    if not 1 <= offset < (1 << 15):
        raise ValueError("offset %d not encodable" % offset)
    oc = offset.bit_length() - 1
    return oc, offset - (1 << oc)


def token_symbol(oc, lc, mc):
    return (oc << 4) | (lc << 2) | mc


def token_fields(symbol):
    return (symbol >> 4) & 15, (symbol >> 2) & 3, symbol & 3


def token_extra_bits(symbol):
    oc, lc, mc = token_fields(symbol)
    return (oc if mc else 0) + LIT_RUN_BITS[lc] + MATCH_BITS[mc]


# ----------------------------------------------------------------------------
# Bit streams, most significant bit first
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.acc = 0
        self.nbits = 0

    def put(self, value, width):
        if width == 0:
            return
        if value >> width:
            raise ValueError("value %d does not fit %d bits" % (value, width))
        self.acc = (self.acc << width) | value
        self.nbits += width
        while self.nbits >= 8:
            self.nbits -= 8
            self.data.append((self.acc >> self.nbits) & 0xFF)
        self.acc &= (1 << self.nbits) - 1

    def put_bytes(self, values):
        if self.nbits:
            raise ValueError("byte write off a byte boundary")
        self.data.extend(values)

    def finish(self):
        out = bytearray(self.data)
        if self.nbits:
            out.append((self.acc << (8 - self.nbits)) & 0xFF)
        return bytes(out)


class BitReader:
    """Reads a segment of ``length`` bytes, bits past the end read as zero."""

    def __init__(self, data, length):
        self.length = length
        self.limit = length * 8
        self.data = bytes(data[:length]) + bytes(16)
        self.pos = 0

    def peek(self, width, pos=None):
        if pos is None:
            pos = self.pos
        byte = pos >> 3
        if byte >= self.length:
            return 0
        span = ((pos & 7) + width + 7) >> 3
        chunk = int.from_bytes(self.data[byte:byte + span], "big")
        return (chunk >> (span * 8 - (pos & 7) - width)) & ((1 << width) - 1)

    def get(self, width):
        value = self.peek(width)
        self.pos += width
        return value

    def byte(self, index):
        return self.data[index] if index < self.length else 0


# ----------------------------------------------------------------------------
# Canonical codes and code descriptions
# ----------------------------------------------------------------------------

def kraft_sum(counts):
    return sum(count << (MAX_CODE_LEN - length)
               for length, count in enumerate(counts, start=1))


def lengths_to_list(lengths):
    """Counts C1..C10 and the symbol list, shorter codes first, ascending."""
    counts = [0] * MAX_CODE_LEN
    symbols = []
    for length in range(1, MAX_CODE_LEN + 1):
        for symbol in range(len(lengths)):
            if lengths[symbol] == length:
                counts[length - 1] += 1
                symbols.append(symbol)
    return counts, symbols


def describe(counts, symbols):
    return bytes(counts) + bytes(symbols)


def canonical_codes(counts, symbols):
    """List of (symbol, length, code) in list order."""
    codes = []
    code = -1
    previous = 0
    for length in range(1, MAX_CODE_LEN + 1):
        for _ in range(counts[length - 1]):
            code = (code + 1) << (length - previous)
            previous = length
            codes.append((symbols[len(codes)], length, code))
    return codes


def code_map(counts, symbols):
    """Encoder map symbol -> (code, length); the first listing wins."""
    table = {}
    for symbol, length, code in canonical_codes(counts, symbols):
        table.setdefault(symbol, (code, length))
    return table


def table_entry_value(symbol, length, token):
    if token:
        return symbol | ((length + token_extra_bits(symbol)) << 8)
    return symbol | (length << 8)


def build_table(counts, symbols, token):
    """The 1,024 table entries in the order the table builder writes them.

    Only valid for a complete code.
    """
    entries = []
    for symbol, length, code in canonical_codes(counts, symbols):
        address = code << (MAX_CODE_LEN - length)
        if address != len(entries):
            raise ValueError("table not filled in ascending order")
        entries.extend([table_entry_value(symbol, length, token)]
                       * (1 << (MAX_CODE_LEN - length)))
    if len(entries) != TABLE_ENTRIES:
        raise ValueError("incomplete table")
    return entries


def table_words(entries):
    """256 words of 64 bits, entry e in word e/4 at bits 16*(e%4)+15:16*(e%4)."""
    words = []
    for word in range(TABLE_ENTRIES // 4):
        value = 0
        for lane in range(4):
            value |= entries[4 * word + lane] << (16 * lane)
        words.append(value)
    return words
