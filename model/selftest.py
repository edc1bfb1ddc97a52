#!/usr/bin/env python3
# ============================================================================
# selftest.py : self-test of the reference model
# ============================================================================

import heapq
import os
import struct
import sys
import time
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dcmp_decoder as decoder  # noqa: E402
from model import dcmp_encoder as encoder  # noqa: E402
from model import dcmp_format as fmt  # noqa: E402
from model import make_cases  # noqa: E402
from model import pageset  # noqa: E402

results = []


def report(name, passed, detail=""):
    results.append(passed)
    suffix = "  (%s)" % detail if detail else ""
    print("%s  %s%s" % ("PASS" if passed else "FAIL", name, suffix))


def round_trip_problem(data, page):
    """None when the page decodes to data with the encoder's statistics."""
    result = decoder.decode_page(page.image, len(page.image))
    if result.status != fmt.OK:
        return "status %s: %s" % (fmt.STATUS_NAMES[result.status], result.reason)
    if result.output != data:
        return "output differs"
    for key in ("literals", "tokens", "pieces", "chunks", "output_side", "token_side", "cycles"):
        if result.summary()[key] != page.stats[key]:
            return "%s %d, encoder %d" % (key, result.summary()[key], page.stats[key])
    return None


# ----------------------------------------------------------------------------
# Bits, codes and tables
# ----------------------------------------------------------------------------

def huffman_cost(freqs):
    heap = [f for f in freqs if f]
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        merged = heapq.heappop(heap) + heapq.heappop(heap)
        cost += merged
        heapq.heappush(heap, merged)
    return cost


def test_bits_and_codes():
    rng = np.random.default_rng(11)
    writer = fmt.BitWriter()
    fields = []
    for _ in range(2000):
        width = int(rng.integers(0, 17))
        value = int(rng.integers(0, 1 << width)) if width else 0
        fields.append((value, width))
        writer.put(value, width)
    data = writer.finish()
    reader = fmt.BitReader(data, len(data))
    report("bit writer and reader agree, MSB first",
           all(reader.get(w) == v for v, w in fields) and data[:1] != b"" and
           fmt.BitReader(b"\x80", 1).peek(1) == 1)

    failures = 0
    optimal_misses = 0
    for trial in range(200):
        used = int(rng.integers(2, 257))
        freqs = [0] * 256
        for symbol in rng.choice(256, used, replace=False):
            freqs[int(symbol)] = int(rng.zipf(1.2 + trial % 5 * 0.3)) % 100000 + 1
        lengths = encoder.package_merge(freqs)
        counts, symbols = fmt.lengths_to_list(lengths)
        if fmt.kraft_sum(counts) != 1024 or max(lengths) > 10:
            failures += 1
            continue
        if max(lengths) < 10:
            cost = sum(f * n for f, n in zip(freqs, lengths))
            optimal_misses += cost != huffman_cost(freqs)
        table = fmt.build_table(counts, symbols, token=False)
        for symbol, length, code in fmt.canonical_codes(counts, symbols):
            entry = table[code << (10 - length)]
            if entry != symbol | (length << 8):
                failures += 1
    report("package-merge codes complete, at most 10 bits, optimal when unconstrained",
           failures == 0 and optimal_misses == 0,
           "%d failures, %d not optimal" % (failures, optimal_misses))

    counts = [0] * 10
    counts[6], counts[7], counts[8], counts[9] = 40, 139, 71, 6
    symbols = list(range(256))
    words = fmt.table_words(fmt.build_table(counts, symbols, token=False))
    lanes = [(words[254] >> (16 * k)) & 0xFFFF for k in range(4)]
    report("table word 254 holds one 9-bit and two 10-bit codes",
           [(e >> 8) for e in lanes] == [9, 9, 10, 10] and lanes[0] == lanes[1] and
           lanes[2] != lanes[3])

    token_counts = [0] * 10
    token_counts[7] = 256
    token_table = fmt.build_table(token_counts, list(range(256)), token=True)
    worst = max((e >> 8) & 63 for e in token_table
                if fmt.token_fields(e & 255)[0] != fmt.BAD_OC or e & 3 == 0)
    bad = [(e >> 8) & 63 for e in token_table if fmt.token_fields(e & 255)[0] == fmt.BAD_OC]
    report("token entries hold code plus extra bits, at most 42 for valid symbols",
           token_table[fmt.token_symbol(14, 3, 3) * 4] >> 8 == 8 + 14 + 8 + 10 and worst == 40
           and max(bad) == 8 + 15 + 8 + 10)

    single = encoder.code_lengths([0] * 200 + [5] + [0] * 55)
    empty = encoder.code_lengths([0] * 256)
    report("one or no used symbol gets a dummy partner",
           sorted(n for n in single if n) == [1, 1] and single[200] == 1 and
           sorted(n for n in empty if n) == [1, 1])


# ----------------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------------

def random_page(kind, seed):
    rng = np.random.default_rng(seed)
    size = fmt.PAGE_SIZE
    if kind == "uniform":
        return rng.integers(0, 256, size, dtype=np.uint8).tobytes()
    if kind == "zeros":
        return bytes(size)
    if kind == "two-symbols":
        return (rng.integers(0, 2, size, dtype=np.uint8) * 0xA5).tobytes()
    if kind == "runs":
        out = bytearray()
        while len(out) < size:
            out += bytes([int(rng.integers(0, 256))]) * int(rng.integers(1, 2000))
        return bytes(out[:size])
    out = bytearray(rng.integers(0, 256, 64, dtype=np.uint8).tobytes())
    while len(out) < size:
        if rng.random() < 0.3:
            out += rng.integers(0, 32, int(rng.integers(1, 40)), dtype=np.uint8).tobytes()
        else:
            start = int(rng.integers(max(0, len(out) - 16384), len(out)))
            length = int(rng.integers(3, 300))
            for i in range(length):
                out.append(out[start + i])
            if rng.random() < 0.2:
                out[-1] ^= 1
    return bytes(out[:size])


def round_trip_job(job):
    kind, seed, options = job
    data = random_page(kind, seed)
    page = encoder.encode_page(data, **options)
    return kind, seed, options, round_trip_problem(data, page), page.stats["cycles"]


def page_set_job(index):
    data = pageset.generate(index)
    page = encoder.encode_page(data)
    return pageset.REFERENCE_SET[index][0], round_trip_problem(data, page), page.stats["cycles"]


def test_round_trips(pool):
    jobs = []
    for seed, kind in enumerate(("uniform", "zeros", "two-symbols", "runs", "mixed", "mixed")):
        jobs.append((kind, 100 + seed, {}))
        jobs.append((kind, 200 + seed, {"lambdas": (0.0, 0.0)}))
    jobs.append(("mixed", 300, {"chunk_size": 1000, "lambdas": (1.0, 1.0)}))
    jobs.append(("runs", 301, {"chunk_size": 258, "lambdas": (0.0, 4.0)}))
    for kind, seed, options, problem, page_cycles in pool.map(round_trip_job, jobs):
        report("round trip %s seed %d %s" % (kind, seed, options or "lambda search"),
               problem is None, problem or "%d cycles" % page_cycles)

    for name, problem, page_cycles in pool.map(page_set_job, range(len(pageset.REFERENCE_SET))):
        report("round trip reference page %s" % name, problem is None,
               problem or "%d cycles" % page_cycles)


def test_comparison_catches_faults():
    data = random_page("mixed", 400)
    page = encoder.encode_page(data, lambdas=(0.0, 0.0))
    report("good page passes the round-trip comparison", round_trip_problem(data, page) is None)

    wrong = bytearray(data)
    wrong[12345] ^= 0x10
    report("comparison fails on a changed expected byte (negative)",
           round_trip_problem(bytes(wrong), page) == "output differs")

    page.stats["pieces"] += 1
    report("comparison fails on a wrong cycle statistic (negative)",
           (round_trip_problem(data, page) or "").startswith("pieces"))
    page.stats["pieces"] -= 1

    images = encoder.encode_plans(data, page.plans)
    stream = bytearray(images[1].stream_b)
    stream[len(stream) // 2] ^= 0x04
    images[1].stream_b = bytes(stream)
    broken = decoder.decode_page(encoder.assemble_page(images), len(page.image))
    report("a flipped literal bit is seen as an error or a wrong page (negative)",
           broken.status != fmt.OK or broken.output != data,
           "%s, %s" % (fmt.STATUS_NAMES[broken.status], broken.reason or "output differs"))


# ----------------------------------------------------------------------------
# Directed pages
# ----------------------------------------------------------------------------

def test_directed_coverage():
    decoded = {}
    for case in make_cases.directed_cases():
        result = decoder.decode_page(case.image, case.desc_len)
        report("directed page %s decodes to its data" % case.name,
               result.status == fmt.OK and result.output == case.info["data"],
               "%d cycles" % result.cycles)
        decoded[case.name] = (case, result)

    def covered(names, offsets):
        found = set()
        for name in names:
            found |= {(offset, position % 16) for _, offset, position in decoded[name][1].matches}
        return all((offset, alignment) in found for offset in offsets for alignment in range(16))
    report("offsets 1 to 15 at every destination alignment",
           covered(["short-offsets"], range(1, 16)))
    report("offsets 16 to 130 at every destination alignment",
           covered(["offsets-16-72", "offsets-73-130"], range(16, 131)))
    report("offsets 1,000 and 16,384 present",
           covered(["short-offsets"], (1000, 16384)))
    ending = [name for name, (_, result) in decoded.items()
              if any(length + position == fmt.PAGE_SIZE for length, _, position in result.matches)]
    report("matches ending on the last byte of the page",
           {"short-offsets", "offsets-16-72", "offsets-73-130", "hazards",
            "long-matches"} <= set(ending), ", ".join(ending))

    matches = decoded["hazards"][1].matches
    stream = [position for length, offset, position in matches
              if length == 16 and position - offset == 15992]
    report("write-queue stream of 24 matches from line 2000 copying bytes 15,992 on",
           stream == [32000 + 16 * k for k in range(24)])
    report("48-byte matches at offset 17 and 64-byte matches at offset 48 from line starts",
           sum(1 for m in matches if m[:2] == (48, 17) and m[2] % 16 == 0) >= 16 and
           sum(1 for m in matches if m[:2] == (64, 48) and m[2] % 16 == 0) >= 16)

    literal_only = decoded["literals-only"][1]
    long_matches = decoded["long-matches"][1]
    report("literal page has no match, long-match page none under 24 bytes",
           literal_only.literals == fmt.PAGE_SIZE and not literal_only.matches and
           min(length for length, _, _ in long_matches.matches) >= 24)
    report("chunks of 1 and 32,768 bytes, and 255 chunks",
           decoded["chunk-sizes"][1].chunk_lengths == [1, 1, 32768, 1, 32765] and
           decoded["many-chunks"][1].chunks == 255)

    image = decoded["long-codes"][0].image
    counts = list(image[2 * fmt.BLOCK:2 * fmt.BLOCK + fmt.DESC_COUNTS])
    symbols = list(image[2 * fmt.BLOCK + fmt.DESC_COUNTS:2 * fmt.BLOCK + fmt.DESC_COUNTS + 256])
    word = fmt.table_words(fmt.build_table(counts, symbols, token=False))[254]
    report("long-code page has a 9-bit and two 10-bit codes in table word 254",
           [(word >> (16 * k + 8)) & 63 for k in range(4)] == [9, 9, 10, 10])


# ----------------------------------------------------------------------------
# Error cases
# ----------------------------------------------------------------------------

def expect_status(name, image, desc_len, status, reason):
    if desc_len is None:
        desc_len = len(image)
    result = decoder.decode_page(image, desc_len)
    report("%s gives %s" % (name, fmt.STATUS_NAMES[status]),
           result.status == status and reason in result.reason,
           "%s: %s" % (fmt.STATUS_NAMES[result.status], result.reason))


def test_errors():
    base = make_cases.mixed_page(2001)
    image = base.image()
    result = decoder.decode_page(image, len(image))
    report("unbroken base page decodes to its data",
           result.status == fmt.OK and result.output == base.page_data())

    for case in make_cases.error_cases():
        expect_status(case.name, case.image, case.desc_len, case.status, case.reason)

    images = encoder.encode_plans(bytes(base.data), base.plans)
    second = encoder.chunk_header_offsets(images)[1]
    expect_status("no source at all", image, 0, fmt.OVERRUN, "page header beyond")
    expect_status("source ending before the second chunk header", image, second,
                  fmt.OVERRUN, "chunk header beyond")
    expect_status("source ending inside the first chunk", image, 200, fmt.OVERRUN,
                  "segment beyond")

    def short_description(data, plans):
        chunk_images = encoder.encode_plans(data, plans)
        chunk_images[0].stream_a = chunk_images[0].stream_a[:6]
        return chunk_images
    expect_status("literal counts cut short", make_cases.rebuild(base, short_description),
                  None, fmt.OVERRUN, "code counts pass")

    def cut_symbols(data, plans):
        chunk_images = encoder.encode_plans(data, plans)
        chunk_images[1].stream_t = chunk_images[1].stream_t[:12]
        return chunk_images
    expect_status("token symbols cut short", make_cases.rebuild(base, cut_symbols),
                  None, fmt.OVERRUN, "code symbols pass")

    def token_incomplete(data, plans):
        chunk_images = encoder.encode_plans(data, plans)
        desc = bytearray(chunk_images[1].stream_t)
        desc[9] += 1 if desc[9] == 0 else -1
        chunk_images[1].stream_t = bytes(desc)
        return chunk_images
    expect_status("token code with one 10-bit code changed",
                  make_cases.rebuild(base, token_incomplete), None, fmt.BAD_CODE, "code")

    def two_errors(data, plans):
        tokens = list(plans[0].tokens)
        index, position = make_cases.match_tokens(plans[0])[5]
        tokens[index] = encoder.Token(tokens[index].run, tokens[index].length, position + 9)
        copy = [encoder.ChunkPlan(tokens, clen=plans[0].output_length()), plans[1]]
        chunk_images = encoder.encode_plans(data, copy)
        chunk_images[1].stream_a = bytes(10)
        return chunk_images
    expect_status("bad offset in chunk 1 before bad code in chunk 2",
                  make_cases.rebuild(base, two_errors), None, fmt.BAD_OFFSET, "before the page")

    page = make_cases.mixed_page(2002, (fmt.CHUNK_MAX, fmt.CHUNK_MAX - 64))
    short_image = encoder.assemble_page(encoder.encode_plans(bytes(page.data), page.plans))
    expect_status("one chunk header of a short page",
                  struct.pack("<IB3xI52x", fmt.MAGIC, 1, fmt.PAGE_SIZE) + short_image[64:],
                  None, fmt.LEN_MISMATCH, "sum to 32768")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    start = time.time()
    test_bits_and_codes()
    test_comparison_catches_faults()
    test_errors()
    test_directed_coverage()
    with Pool(2) as pool:
        test_round_trips(pool)
    failed = results.count(False)
    print("%d checks, %d failed, %.0f s" % (len(results), failed, time.time() - start))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
