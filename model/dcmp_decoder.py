# ============================================================================
# dcmp_decoder.py : bit-exact page decoder with error detection
# ============================================================================

from . import dcmp_cycles as cycles
from . import dcmp_format as fmt


class PageError(Exception):
    def __init__(self, status, reason):
        super().__init__(reason)
        self.status = status
        self.reason = reason


class DecodeResult:
    def __init__(self):
        self.status = fmt.OK
        self.reason = ""
        self.output = bytearray()
        self.literals = 0
        self.tokens = 0
        self.pieces = 0
        self.chunks = 0
        self.matches = []
        self.chunk_lengths = []

    @property
    def output_side(self):
        return cycles.output_side(self.literals, self.pieces, self.chunks)

    @property
    def token_side(self):
        return cycles.token_side(self.tokens, self.chunks)

    @property
    def cycles(self):
        return max(self.output_side, self.token_side)

    @property
    def bytes_per_cycle(self):
        return cycles.bytes_per_cycle(self.cycles)

    def summary(self):
        return {
            "status": self.status,
            "literals": self.literals,
            "tokens": self.tokens,
            "pieces": self.pieces,
            "chunks": self.chunks,
            "output_side": self.output_side,
            "token_side": self.token_side,
            "cycles": self.cycles,
            "bytes_per_cycle": self.bytes_per_cycle,
        }


def read_description(reader, token):
    """Parses the code description at the head of a stream, returns the table."""
    if reader.length < fmt.DESC_COUNTS:
        raise PageError(fmt.OVERRUN, "code counts pass the end of the stream")
    counts = [reader.byte(i) for i in range(fmt.DESC_COUNTS)]
    kraft = fmt.kraft_sum(counts)
    total = sum(counts)
    if kraft < fmt.TABLE_ENTRIES:
        raise PageError(fmt.BAD_CODE, "incomplete code (Kraft sum %d)" % kraft)
    if kraft > fmt.TABLE_ENTRIES:
        raise PageError(fmt.BAD_CODE, "oversubscribed code (Kraft sum %d)" % kraft)
    if total > fmt.MAX_SYMBOLS:
        raise PageError(fmt.BAD_CODE, "%d symbols in the code" % total)
    end = fmt.DESC_COUNTS + total
    if end > reader.length:
        raise PageError(fmt.OVERRUN, "code symbols pass the end of the stream")
    symbols = [reader.byte(i) for i in range(fmt.DESC_COUNTS, end)]
    reader.pos = end * 8
    return fmt.build_table(counts, symbols, token)


def next_literal(reader, table, name):
    entry = table[reader.peek(fmt.MAX_CODE_LEN)]
    length = (entry >> 8) & 63
    if reader.pos + length > reader.limit:
        raise PageError(fmt.OVERRUN, "literal passes the end of stream %s" % name)
    reader.pos += length
    return entry & 0xFF


def decode_chunk(result, page_pos, clen, streams):
    reader_a, reader_b, reader_t = streams
    lit_table = read_description(reader_a, False)
    tok_table = read_description(reader_t, True)

    out = result.output
    chunk_pos = 0
    literal_index = 0
    while chunk_pos < clen:
        entry = tok_table[reader_t.peek(fmt.MAX_CODE_LEN)]
        symbol = entry & 0xFF
        total = (entry >> 8) & 63
        if reader_t.pos + total > reader_t.limit:
            raise PageError(fmt.OVERRUN, "token passes the end of the token stream")
        oc, lc, mc = fmt.token_fields(symbol)
        bit = reader_t.pos + total - fmt.token_extra_bits(symbol)
        reader_t.pos += total
        result.tokens += 1

        if mc and oc == fmt.BAD_OC:
            raise PageError(fmt.BAD_OFFSET, "token with offset class 15")
        offset = 0
        if mc:
            offset = (1 << oc) + reader_t.peek(oc, bit)
            bit += oc
        run = fmt.LIT_RUN_BASE[lc] + reader_t.peek(fmt.LIT_RUN_BITS[lc], bit)
        bit += fmt.LIT_RUN_BITS[lc]
        length = 0
        if mc:
            length = fmt.MATCH_BASE[mc] + reader_t.peek(fmt.MATCH_BITS[mc], bit)

        if chunk_pos + run + length > clen:
            raise PageError(fmt.LEN_MISMATCH, "token passes the chunk length")
        if mc and offset > fmt.MAX_OFFSET:
            raise PageError(fmt.BAD_OFFSET, "offset %d over %d" % (offset, fmt.MAX_OFFSET))
        if mc and offset > page_pos + chunk_pos + run:
            raise PageError(fmt.BAD_OFFSET, "offset %d before the page start" % offset)

        for _ in range(run):
            if literal_index & 1:
                out.append(next_literal(reader_b, lit_table, "B"))
            else:
                out.append(next_literal(reader_a, lit_table, "A"))
            literal_index += 1
        result.literals += run
        chunk_pos += run

        if mc:
            result.matches.append((length, offset, len(out)))
            start = len(out) - offset
            for i in range(length):
                out.append(out[start + i])
            result.pieces += cycles.match_pieces(length, offset)
            chunk_pos += length


def decode_page(image, desc_len, base=0):
    """Decodes the page at byte ``base`` of ``image``; returns a DecodeResult."""
    result = DecodeResult()
    limit = fmt.pad64(desc_len)
    page = bytes(image[base:base + limit])
    page += bytes(limit - len(page))

    def within(offset, extent):
        return offset + extent <= limit

    def word(offset):
        return int.from_bytes(page[offset:offset + 4], "little")

    try:
        if not within(0, fmt.BLOCK):
            raise PageError(fmt.OVERRUN, "page header beyond the source length")
        if word(0) != fmt.MAGIC:
            raise PageError(fmt.BAD_HEADER, "wrong magic 0x%08X" % word(0))
        nchk = page[4]
        if nchk == 0:
            raise PageError(fmt.BAD_HEADER, "no chunks")
        if word(8) != fmt.PAGE_SIZE:
            raise PageError(fmt.BAD_HEADER, "output length %d" % word(8))

        header = fmt.BLOCK
        page_pos = 0
        for _ in range(nchk):
            if not within(header, fmt.BLOCK):
                raise PageError(fmt.OVERRUN, "chunk header beyond the source length")
            clen, alen, blen, tlen = (word(header + 4 * i) for i in range(4))
            if clen == 0 or clen > fmt.CHUNK_MAX:
                raise PageError(fmt.BAD_HEADER, "chunk length %d" % clen)
            seg_a = header + fmt.BLOCK
            seg_b = seg_a + fmt.pad64(alen)
            seg_t = seg_b + fmt.pad64(blen)
            following = seg_t + fmt.pad64(tlen)
            if not (within(seg_a, fmt.pad64(alen)) and within(seg_b, fmt.pad64(blen))
                    and within(seg_t, fmt.pad64(tlen))):
                raise PageError(fmt.OVERRUN, "segment beyond the source length")
            if page_pos + clen > fmt.PAGE_SIZE:
                raise PageError(fmt.LEN_MISMATCH, "chunk lengths pass %d" % fmt.PAGE_SIZE)

            streams = (fmt.BitReader(page[seg_a:], alen),
                       fmt.BitReader(page[seg_b:], blen),
                       fmt.BitReader(page[seg_t:], tlen))
            result.chunks += 1
            result.chunk_lengths.append(clen)
            decode_chunk(result, page_pos, clen, streams)
            page_pos += clen
            header = following

        if page_pos != fmt.PAGE_SIZE:
            raise PageError(fmt.LEN_MISMATCH, "chunk lengths sum to %d" % page_pos)
    except PageError as error:
        result.status = error.status
        result.reason = error.reason
    result.output = bytes(result.output)
    return result
