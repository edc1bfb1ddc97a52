#!/usr/bin/env python3
# ============================================================================
# parse_weights.py : reference set figures with and without cycle weights
# ============================================================================

import argparse
import sys
from multiprocessing import Pool

from . import dcmp_cycles as cycles
from . import dcmp_decoder as decoder
from . import dcmp_encoder as encoder
from . import dcmp_format as fmt
from . import make_cases
from . import pageset

STEPPED = "stepped"
BITS_ONLY = "bits only"
MODES = (STEPPED, BITS_ONLY)
NO_WEIGHTS = (0.0, 0.0)


class PageFailure(Exception):
    pass


def encode(job):
    index, mode = job
    name, _, seed, _ = pageset.REFERENCE_SET[index]
    try:
        if mode == STEPPED:
            data, image, lambdas = make_cases.encode_reference(index)
        else:
            data = pageset.generate(index)
            page = encoder.encode_page(data, lambdas=NO_WEIGHTS)
            image, lambdas = page.image, page.lambdas
    except Exception as error:
        raise PageFailure("%s (%s): %s: %s" % (name, mode, type(error).__name__, error))

    result = decoder.decode_page(image, len(image))
    if result.status != fmt.OK:
        raise PageFailure("%s (%s): status %s, %s" % (
            name, mode, fmt.STATUS_NAMES[result.status], result.reason))
    if result.output != data:
        raise PageFailure("%s (%s): decoded page differs from its data" % (name, mode))
    return {
        "name": name,
        "seed": seed,
        "size": len(image),
        "literals": result.literals,
        "tokens": result.tokens,
        "pieces": result.pieces,
        "output_side": result.output_side,
        "token_side": result.token_side,
        "cycles": result.cycles,
        "lambdas": lambdas,
    }


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def page_table(pages):
    rows = []
    for page in pages:
        rows.append([page["name"], str(page["seed"]), "{:,}".format(page["size"]),
                     "%.2f" % (fmt.PAGE_SIZE / page["size"]),
                     "%.1f" % (100.0 * page["literals"] / fmt.PAGE_SIZE),
                     "{:,}".format(page["tokens"]), "{:,}".format(page["pieces"]),
                     "{:,}".format(page["output_side"]), "{:,}".format(page["token_side"]),
                     "%.2f" % cycles.bytes_per_cycle(page["cycles"]),
                     "%g/%g" % page["lambdas"]])
    return make_cases.table(["Page", "Seed", "Bytes", "Ratio", "Lit %", "Tokens", "Pieces",
                             "Output", "Token", "B/cycle", "Weights"], rows, "lrrrrrrrrrr")


def set_figures(pages):
    decoded = len(pages) * fmt.PAGE_SIZE
    size = sum(page["size"] for page in pages)
    literals = sum(page["literals"] for page in pages)
    total_cycles = sum(page["cycles"] for page in pages)
    meeting = sum(page["cycles"] <= cycles.TARGET_CYCLES for page in pages)
    return [
        "{:,}".format(size),
        "%.3f:1" % (decoded / size),
        "%.1f%%" % (100.0 * literals / decoded),
        "{:,}".format(sum(page["tokens"] for page in pages)),
        "{:,}".format(sum(page["pieces"] for page in pages)),
        "%d of %d" % (meeting, len(pages)),
        "{:,}".format(total_cycles),
        "%.2f" % (decoded / total_cycles),
    ]


def set_table(stepped, bits_only):
    labels = [
        "Compressed bytes, headers and padding",
        "Compression ratio",
        "Literal share",
        "Tokens",
        "Match pieces",
        "Pages within {:,} cycles".format(cycles.TARGET_CYCLES),
        "Sum of page times, cycles",
        "Bytes a cycle, whole set",
    ]
    rows = [[label, with_weights, without_weights] for label, with_weights, without_weights
            in zip(labels, set_figures(stepped), set_figures(bits_only))]
    return make_cases.table(["Figure", "Weights stepped", "Weights 0/0"], rows, "lrr")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Reference set figures with the stepped parse weights and with none")
    parser.add_argument("--workers", type=int, default=2)
    args = parser.parse_args()

    jobs = [(index, mode) for index in range(len(pageset.REFERENCE_SET)) for mode in MODES]
    try:
        with Pool(args.workers) as pool:
            done = pool.map(encode, jobs, chunksize=1)
    except PageFailure as error:
        print("parse_weights: %s" % error, file=sys.stderr)
        return 1
    pages = {mode: [page for job, page in zip(jobs, done) if job[1] == mode] for mode in MODES}

    print("Weights stepped, as the reference set is encoded")
    print()
    print(page_table(pages[STEPPED]))
    print()
    print("Weights 0/0, coded bits alone")
    print()
    print(page_table(pages[BITS_ONLY]))
    print()
    print(set_table(pages[STEPPED], pages[BITS_ONLY]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
