# ============================================================================
# dcmp_encoder.py : LZ parse, length-limited codes and page writer
# ============================================================================

import struct

import numpy as np

from . import dcmp_cycles as cycles
from . import dcmp_format as fmt


# ----------------------------------------------------------------------------
# Length-limited Huffman codes
# ----------------------------------------------------------------------------

def package_merge(freqs, max_len=fmt.MAX_CODE_LEN):
    """Optimal code lengths of at most max_len bits for two or more symbols."""
    leaves = sorted((freqs[s], s) for s in range(len(freqs)) if freqs[s] > 0)
    lengths = [0] * len(freqs)
    if len(leaves) < 2:
        raise ValueError("package-merge needs two symbols")
    if len(leaves) > (1 << max_len):
        raise ValueError("too many symbols for %d bits" % max_len)
    leaf_items = [(weight, (symbol,)) for weight, symbol in leaves]
    current = leaf_items
    for _ in range(max_len - 1):
        packages = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaf_items + packages, key=lambda item: item[0])
    for _, symbols in current[:2 * len(leaves) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


def code_lengths(freqs):
    """Complete code lengths; one or no used symbol gets a dummy partner."""
    used = [s for s in range(len(freqs)) if freqs[s] > 0]
    if len(used) >= 2:
        lengths = package_merge(freqs)
    else:
        lengths = [0] * len(freqs)
        first = used[0] if used else 0
        lengths[first] = 1
        lengths[1 if first == 0 else 0] = 1

    # A count byte holds at most 255, so a flat code of 256 symbols at 8 bits
    # becomes one 7-bit, 253 8-bit and two 9-bit codes.
    if lengths.count(8) == 256:
        ranked = sorted(range(256), key=lambda s: (freqs[s], s))
        lengths[ranked[-1]] = 7
        lengths[ranked[0]] = 9
        lengths[ranked[1]] = 9
    counts, _ = fmt.lengths_to_list(lengths)
    if fmt.kraft_sum(counts) != fmt.TABLE_ENTRIES:
        raise ValueError("code is not complete")
    return lengths


# ----------------------------------------------------------------------------
# Tokens, chunks and the page writer
# ----------------------------------------------------------------------------

class Token:
    """A literal run and a match; oc and extra force the offset fields."""

    __slots__ = ("run", "length", "offset", "oc", "extra")

    def __init__(self, run, length=0, offset=0, oc=None, extra=None):
        self.run = run
        self.length = length
        self.offset = offset
        self.oc = oc
        self.extra = extra

    def fields(self):
        lc, lit_extra = fmt.lit_class(self.run)
        mc, match_extra = fmt.match_class(self.length)
        if self.oc is not None:
            oc, offset_extra = self.oc, self.extra
        elif mc:
            oc, offset_extra = fmt.offset_class(self.offset)
        else:
            oc, offset_extra = 0, 0
        return fmt.token_symbol(oc, lc, mc), oc, offset_extra, lc, lit_extra, mc, match_extra


def split_run(run, length=0, offset=0):
    """Tokens for a literal run followed by a match, long runs split."""
    tokens = []
    while run > fmt.LIT_RUN_MAX:
        tokens.append(Token(fmt.LIT_RUN_MAX))
        run -= fmt.LIT_RUN_MAX
    if run or length:
        tokens.append(Token(run, length, offset))
    return tokens


class ChunkPlan:
    """The tokens of one chunk and optional code overrides."""

    def __init__(self, tokens, clen=None, lit_code=None, tok_code=None,
                 lit_desc=None, tok_desc=None):
        self.tokens = tokens
        self.clen = clen
        self.lit_code = lit_code
        self.tok_code = tok_code
        self.lit_desc = lit_desc
        self.tok_desc = tok_desc

    def output_length(self):
        return sum(t.run + t.length for t in self.tokens)


class ChunkImage:
    def __init__(self, clen, stream_a, stream_b, stream_t):
        self.clen = clen
        self.stream_a = stream_a
        self.stream_b = stream_b
        self.stream_t = stream_t

    def header(self):
        return struct.pack("<IIII48x", self.clen, len(self.stream_a), len(self.stream_b),
                           len(self.stream_t))


def encode_chunk(data, start, plan):
    literals = bytearray()
    position = start
    for token in plan.tokens:
        literals += data[position:position + token.run]
        position += token.run + token.length
    fields = [token.fields() for token in plan.tokens]

    lit_freq = [0] * 256
    for byte in literals:
        lit_freq[byte] += 1
    tok_freq = [0] * 256
    for field in fields:
        tok_freq[field[0]] += 1
    lit_counts, lit_symbols = plan.lit_code or fmt.lengths_to_list(code_lengths(lit_freq))
    tok_counts, tok_symbols = plan.tok_code or fmt.lengths_to_list(code_lengths(tok_freq))
    lit_map = fmt.code_map(lit_counts, lit_symbols)
    tok_map = fmt.code_map(tok_counts, tok_symbols)

    writer_a = fmt.BitWriter()
    writer_b = fmt.BitWriter()
    writer_a.put_bytes(plan.lit_desc or fmt.describe(lit_counts, lit_symbols))
    for index, byte in enumerate(literals):
        code, length = lit_map[byte]
        (writer_b if index & 1 else writer_a).put(code, length)

    writer_t = fmt.BitWriter()
    writer_t.put_bytes(plan.tok_desc or fmt.describe(tok_counts, tok_symbols))
    for symbol, oc, offset_extra, lc, lit_extra, mc, match_extra in fields:
        code, length = tok_map[symbol]
        writer_t.put(code, length)
        if mc:
            writer_t.put(offset_extra, oc)
        writer_t.put(lit_extra, fmt.LIT_RUN_BITS[lc])
        writer_t.put(match_extra, fmt.MATCH_BITS[mc])

    clen = plan.clen if plan.clen is not None else position - start
    return ChunkImage(clen, writer_a.finish(), writer_b.finish(), writer_t.finish())


def pad_block(data):
    return bytes(data) + bytes(fmt.pad64(len(data)) - len(data))


def assemble_page(chunks):
    out = bytearray(struct.pack("<IB3xI52x", fmt.MAGIC, len(chunks), fmt.PAGE_SIZE))
    for chunk in chunks:
        out += chunk.header()
        out += pad_block(chunk.stream_a)
        out += pad_block(chunk.stream_b)
        out += pad_block(chunk.stream_t)
    return bytes(out)


def encode_plans(data, plans):
    images = []
    start = 0
    for plan in plans:
        images.append(encode_chunk(data, start, plan))
        start += plan.output_length() if plan.clen is None else plan.clen
    return images


# ----------------------------------------------------------------------------
# Match finder
# ----------------------------------------------------------------------------

CHAIN_DEPTH = 24
FIXED_OFFSETS = (16, 32, 48, 64)


def find_matches(data, chain_depth=CHAIN_DEPTH, fixed_offsets=FIXED_OFFSETS):
    """Per position, the match candidates (offset, length, shortest useful length).

    Candidates come from exact four-byte hash chains and a few fixed offsets.
    They are kept on two Pareto fronts, offsets below 16 and from 16 up, since
    short offsets cost extra pieces.
    """
    size = len(data)
    padded = np.zeros(size + fmt.MATCH_MAX + 16, dtype=np.uint8)
    padded[:size] = np.frombuffer(bytes(data), dtype=np.uint8)
    words = np.zeros(size + fmt.MATCH_MAX + 8, dtype=np.uint64)
    for k in range(8):
        words |= padded[k:k + len(words)].astype(np.uint64) << np.uint64(8 * k)

    count = max(size - 3, 0)
    positions = np.arange(size, dtype=np.int64)
    keys = (words[:count] & np.uint64(0xFFFFFFFF)).astype(np.int64)
    order = np.argsort(keys, kind="stable")
    previous = np.full(size + 1, -1, dtype=np.int64)
    same = keys[order[1:]] == keys[order[:-1]]
    previous[order[1:][same]] = order[:-1][same]

    columns = []
    link = previous[:size].copy()
    for _ in range(chain_depth):
        columns.append(link)
        link = np.where(link >= 0, previous[np.maximum(link, 0)], -1)
    for offset in fixed_offsets:
        columns.append(positions - offset)
    sources = np.stack(columns, axis=1)
    offsets = positions[:, None] - sources
    valid = (sources >= 0) & (offsets <= fmt.MAX_OFFSET) & (positions[:, None] < count)
    offsets = np.where(valid, offsets, fmt.MAX_OFFSET + 1)

    # sort by offset, drop repeats
    order = np.argsort(offsets, axis=1, kind="stable")
    offsets = np.take_along_axis(offsets, order, axis=1)
    valid = offsets <= fmt.MAX_OFFSET
    valid[:, 1:] &= offsets[:, 1:] != offsets[:, :-1]

    # match lengths, eight bytes a step
    limit = np.minimum(fmt.MATCH_MAX, size - positions)
    rows, cols = np.nonzero(valid)
    target = rows.astype(np.int64)
    source = target - offsets[rows, cols]
    length = np.zeros(len(rows), dtype=np.int64)
    active = np.arange(len(rows))
    row_limit = limit[rows]
    while len(active):
        diff = words[target[active] + length[active]] ^ words[source[active] + length[active]]
        done = diff != 0
        low = diff[done] & (~diff[done] + np.uint64(1))
        length[active[done]] += (np.log2(low.astype(np.float64)).astype(np.int64) >> 3)
        length[active[~done]] += 8
        active = active[~done]
        active = active[length[active] < row_limit[active]]
    length = np.minimum(length, row_limit)
    lengths = np.zeros(offsets.shape, dtype=np.int64)
    lengths[rows, cols] = length

    # Pareto fronts
    keep = np.zeros(offsets.shape, dtype=bool)
    shortest = np.zeros(offsets.shape, dtype=np.int64)
    for group in (offsets < cycles.PIECE_BYTES, offsets >= cycles.PIECE_BYTES):
        masked = np.where(group & valid, lengths, 0)
        best = np.maximum.accumulate(masked, axis=1)
        before = np.zeros_like(best)
        before[:, 1:] = best[:, :-1]
        front = group & valid & (masked > before) & (masked >= fmt.MATCH_MIN)
        keep |= front
        shortest = np.where(front, np.maximum(before + 1, fmt.MATCH_MIN), shortest)

    rows, cols = np.nonzero(keep)
    table = [()] * size
    found_offsets = offsets[rows, cols].tolist()
    found_lengths = lengths[rows, cols].tolist()
    found_shortest = shortest[rows, cols].tolist()
    row_list = rows.tolist()
    index = 0
    total = len(row_list)
    while index < total:
        row = row_list[index]
        entries = []
        while index < total and row_list[index] == row:
            offset = found_offsets[index]
            entries.append((offset, offset.bit_length() - 1, found_lengths[index],
                            found_shortest[index]))
            index += 1
        table[row] = tuple(entries)
    return table


# ----------------------------------------------------------------------------
# Cost-weighted parse
# ----------------------------------------------------------------------------

MATCH_CLASS = [0] * (fmt.MATCH_MAX + 1)
for _length in range(fmt.MATCH_MIN, fmt.MATCH_MAX + 1):
    MATCH_CLASS[_length] = fmt.match_class(_length)[0]
LIT_CLASS = [fmt.lit_class(_run)[0] for _run in range(fmt.LIT_RUN_MAX + 1)]
UNUSED_LIT_BITS = 11.0
UNUSED_TOKEN_BITS = 12.0


def trial_lengths(shortest, longest):
    if longest - shortest <= 8:
        return range(shortest, longest + 1)
    trial = list(range(shortest, shortest + 5))
    trial += [x for x in (16, 23, 24, 32, 48) if shortest + 5 <= x < longest]
    trial.append(longest)
    return trial


def parse_chunk(data, start, end, matches, lit_bits, tok_bits, lambda_out, lambda_tok):
    """Cheapest tokens for data[start:end] by bits + lambda * cycles."""
    size = end - start
    infinity = float("inf")
    cost = [infinity] * (size + 1)
    run = [0] * (size + 1)
    back_length = [0] * (size + 1)
    back_offset = [0] * (size + 1)
    cost[0] = 0.0

    token_cycles = cycles.TOKEN_CYCLES * lambda_tok
    flush = tok_bits[fmt.token_symbol(0, 3, 0)] + 8 + token_cycles
    match_cost = [[[0.0] * 4 for _ in range(15)] for _ in range(4)]
    for lc in range(4):
        for oc in range(15):
            for mc in range(1, 4):
                match_cost[lc][oc][mc] = (tok_bits[fmt.token_symbol(oc, lc, mc)] + oc
                                          + fmt.LIT_RUN_BITS[lc] + fmt.MATCH_BITS[mc]
                                          + token_cycles)
    lit_cost = [bits + lambda_out for bits in lit_bits]
    match_class = MATCH_CLASS
    lit_class = LIT_CLASS
    piece = cycles.PIECE_BYTES

    for i in range(size):
        here = cost[i]
        current_run = run[i]
        step = here + lit_cost[data[start + i]]
        if current_run == fmt.LIT_RUN_MAX:
            step += flush
            next_run = 1
        else:
            next_run = current_run + 1
        if step < cost[i + 1]:
            cost[i + 1] = step
            run[i + 1] = next_run
            back_length[i + 1] = 0

        candidates = matches[start + i]
        if not candidates:
            continue
        by_class = match_cost[lit_class[current_run]]
        room = size - i
        for offset, oc, longest, shortest in candidates:
            if longest > room:
                longest = room
            if longest < shortest:
                continue
            by_match = by_class[oc]
            for length in trial_lengths(shortest, longest):
                if offset >= piece:
                    pieces = (length + piece - 1) // piece
                else:
                    pieces = (length + offset - 1) // offset
                total = here + by_match[match_class[length]] + lambda_out * pieces
                target = i + length
                if total < cost[target]:
                    cost[target] = total
                    run[target] = 0
                    back_length[target] = length
                    back_offset[target] = offset

    steps = []
    position = size
    while position > 0:
        length = back_length[position]
        if length:
            steps.append((length, back_offset[position]))
            position -= length
        else:
            steps.append((0, 0))
            position -= 1
    steps.reverse()

    tokens = []
    pending = 0
    for length, offset in steps:
        if length:
            tokens += split_run(pending, length, offset)
            pending = 0
        else:
            pending += 1
    tokens += split_run(pending)
    return tokens


def plan_statistics(plans):
    literals = tokens = pieces = 0
    for plan in plans:
        for token in plan.tokens:
            literals += token.run
            tokens += 1
            if token.length:
                pieces += cycles.match_pieces(token.length, token.offset)
    chunks = len(plans)
    return {
        "literals": literals,
        "tokens": tokens,
        "pieces": pieces,
        "chunks": chunks,
        "output_side": cycles.output_side(literals, pieces, chunks),
        "token_side": cycles.token_side(tokens, chunks),
        "cycles": cycles.page_cycles(literals, pieces, tokens, chunks),
    }


def initial_costs(data):
    histogram = np.bincount(np.frombuffer(bytes(data), dtype=np.uint8), minlength=256)
    total = max(int(histogram.sum()), 1)
    lit_bits = []
    for count in histogram.tolist():
        bits = -np.log2(count / total) if count else UNUSED_LIT_BITS
        lit_bits.append(float(min(max(bits, 1.0), UNUSED_LIT_BITS)))
    tok_bits = [8.0] * 256
    return lit_bits, tok_bits


def costs_from_plan(data, start, plan):
    literals = bytearray()
    position = start
    tok_freq = [0] * 256
    for token in plan.tokens:
        literals += data[position:position + token.run]
        position += token.run + token.length
        tok_freq[token.fields()[0]] += 1
    lit_freq = np.bincount(np.frombuffer(bytes(literals), dtype=np.uint8),
                           minlength=256).tolist()
    lit_lengths = code_lengths(lit_freq)
    tok_lengths = code_lengths(tok_freq)
    lit_bits = [float(n) if n else UNUSED_LIT_BITS for n in lit_lengths]
    tok_bits = [float(n) if n else UNUSED_TOKEN_BITS for n in tok_lengths]
    return lit_bits, tok_bits


class EncodedPage:
    def __init__(self, data, plans, image, lambdas):
        self.data = data
        self.plans = plans
        self.image = image
        self.lambdas = lambdas
        self.stats = plan_statistics(plans)

    @property
    def cycles(self):
        return self.stats["cycles"]


def chunk_bounds(size, chunk_size):
    bounds = []
    start = 0
    while start < size:
        end = min(start + chunk_size, size)
        bounds.append((start, end))
        start = end
    return bounds


def encode_with(data, matches, lambda_out, lambda_tok, passes, chunk_size):
    """Parses every chunk, each pass costed by the codes of the previous one."""
    plans = []
    for start, end in chunk_bounds(len(data), chunk_size):
        lit_bits, tok_bits = initial_costs(data[start:end])
        plan = None
        for _ in range(passes):
            tokens = parse_chunk(data, start, end, matches, lit_bits, tok_bits,
                                 lambda_out, lambda_tok)
            plan = ChunkPlan(tokens)
            lit_bits, tok_bits = costs_from_plan(data, start, plan)
        plans.append(plan)
    return plans


LAMBDA_STEPS = (0.0, 0.25, 0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 64.0)


def encode_page(data, budget=cycles.TARGET_CYCLES, chunk_size=fmt.CHUNK_MAX, passes=2,
                lambdas=None):
    """Encodes one page; raises the cycle weights step by step until the
    cycle model meets the budget or the steps run out."""
    data = bytes(data)
    if len(chunk_bounds(len(data), chunk_size)) > fmt.NCHK_MAX:
        raise ValueError("more than %d chunks" % fmt.NCHK_MAX)
    matches = find_matches(data)
    if lambdas is not None:
        plans = encode_with(data, matches, lambdas[0], lambdas[1], passes, chunk_size)
        return EncodedPage(data, plans, assemble_page(encode_plans(data, plans)), lambdas)

    step_out = 0
    step_tok = 0
    while True:
        lambda_out = LAMBDA_STEPS[step_out]
        lambda_tok = LAMBDA_STEPS[step_tok]
        plans = encode_with(data, matches, lambda_out, lambda_tok, passes, chunk_size)
        stats = plan_statistics(plans)
        over_out = stats["output_side"] > budget
        over_tok = stats["token_side"] > budget
        moved = False
        if over_out and step_out < len(LAMBDA_STEPS) - 1:
            step_out += 1
            moved = True
        if over_tok and step_tok < len(LAMBDA_STEPS) - 1:
            step_tok += 1
            moved = True
        if not moved:
            break
    image = assemble_page(encode_plans(data, plans))
    return EncodedPage(data, plans, image, (lambda_out, lambda_tok))


# ----------------------------------------------------------------------------
# Explicit page builder
# ----------------------------------------------------------------------------

SPLIT_TAIL = 24


class PageBuilder:
    """Builds a page from explicit literals, matches and chunk ends."""

    def __init__(self):
        self.data = bytearray()
        self.plans = []
        self.tokens = []
        self.run = 0
        self.chunk_start = 0

    @property
    def position(self):
        return len(self.data)

    def literals(self, values):
        self.data += bytes(values)
        self.run += len(values)

    def match(self, offset, length):
        """Appends a match; one over 1,047 bytes becomes several tokens."""
        if not 0 < offset <= min(self.position, fmt.MAX_OFFSET):
            raise ValueError("offset %d at %d" % (offset, self.position))
        while length:
            part = min(length, fmt.MATCH_MAX)
            if 0 < length - part < SPLIT_TAIL:
                part = length - SPLIT_TAIL
            source = self.position - offset
            for i in range(part):
                self.data.append(self.data[source + i])
            self.tokens += split_run(self.run, part, offset)
            self.run = 0
            length -= part

    def end_chunk(self, **options):
        self.tokens += split_run(self.run)
        self.run = 0
        plan = ChunkPlan(self.tokens, **options)
        if not 0 < plan.output_length() <= fmt.CHUNK_MAX:
            raise ValueError("chunk of %d bytes" % plan.output_length())
        self.plans.append(plan)
        self.tokens = []
        self.chunk_start = self.position

    def page_data(self):
        if self.position != fmt.PAGE_SIZE:
            raise ValueError("page of %d bytes" % self.position)
        return bytes(self.data)

    def image(self):
        return assemble_page(encode_plans(self.page_data(), self.plans))


def chunk_header_offsets(images):
    """Byte offset of each chunk header in the assembled page."""
    offsets = []
    offset = fmt.BLOCK
    for chunk in images:
        offsets.append(offset)
        offset += fmt.BLOCK + fmt.pad64(len(chunk.stream_a)) + fmt.pad64(len(chunk.stream_b))
        offset += fmt.pad64(len(chunk.stream_t))
    return offsets
